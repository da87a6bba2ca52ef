module og2deq_eq_ring (
    input            clk,
    input            rst_n,
    input  [175:0]   write_coefs,
    output [175:0]   head_coefs,
    output [175:0]   update_coefs,
    output reg [2:0] head
);

    // Slot i holds the set of beam head + i. The ring turns on every edge of
    // its clock, so the update of a set read from slot 0 is taken from slot 5
    // three cycles later and written into slot 4.
    reg [175:0] slot [0:7];
    integer     i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                slot[i] <= 176'd0;
            end
            head <= 3'd6;
        end else begin
            slot[0] <= slot[1];
            slot[1] <= slot[2];
            slot[2] <= slot[3];
            slot[3] <= slot[4];
            slot[4] <= write_coefs;
            slot[5] <= slot[6];
            slot[6] <= slot[7];
            slot[7] <= slot[0];
            head <= head + 3'd1;
        end
    end

    assign head_coefs = slot[0];
    assign update_coefs = slot[5];

endmodule
