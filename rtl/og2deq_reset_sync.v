module og2deq_reset_sync (
    input  clk,
    input  rst_in_n,
    input  scan_mode,
    output rst_out_n
);

    reg stage;
    reg held;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 1'b0;
            held <= 1'b0;
        end else begin
            stage <= 1'b1;
            held <= stage;
        end
    end

    // scan shift drives the reset straight from the port
    assign rst_out_n = scan_mode ? rst_in_n : held;

endmodule
