module og2deq_end_state (
    input         clk,
    input         rst_n,
    input         write_en,
    input  [2:0]  write_beam,
    input  [63:0] write_data,
    input  [2:0]  read_beam,
    output [63:0] read_data
);

    reg [511:0] vectors;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_beam
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    vectors[64*b +: 64] <= 64'd0;
                end else if (write_en & (write_beam == b)) begin
                    vectors[64*b +: 64] <= write_data;
                end
            end
        end
    endgenerate

    assign read_data = vectors[64*read_beam +: 64];

endmodule
