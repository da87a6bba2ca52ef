module og2deq_soft_store (
    input         clk,
    input         scan_en,
    input         scan_mode,
    input         writer_active,
    input         reader_active,
    input         a_re,
    input  [7:0]  a_addr,
    output [31:0] a_rdata,
    input         w_we,
    input  [7:0]  w_addr,
    input  [31:0] w_data,
    input         b_re,
    input  [7:0]  b_addr,
    output [31:0] b_rdata
);

    wire gclk;

    og2deq_clock_gate u_cg (
        .clk         (clk),
        .enable      (writer_active | reader_active),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // port a reads for the forward unit, port b is shared by phase
    og2deq_sram u_mem (
        .clk_a     (gclk),
        .a_men     (a_re),
        .a_wen     (1'b0),
        .a_ren     (a_re),
        .a_addr    (a_addr),
        .a_din     (32'd0),
        .a_bm      (32'd0),
        .a_dout    (a_rdata),
        .clk_b     (gclk),
        .b_men     (w_we | b_re),
        .b_wen     (w_we),
        .b_ren     (b_re),
        .b_addr    (w_we ? w_addr : b_addr),
        .b_din     (w_data),
        .b_bm      (32'hFFFF_FFFF),
        .b_dout    (b_rdata),
        .scan_mode (scan_mode)
    );

    // the writer and the acquisition reader own port b on opposite phases
    always @(posedge clk) begin
        assert (!(w_we === 1'b1 && b_re === 1'b1));
    end

endmodule
