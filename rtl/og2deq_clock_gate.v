module og2deq_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
