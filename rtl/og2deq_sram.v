module og2deq_sram (
    input         clk_a,
    input         a_men,
    input         a_wen,
    input         a_ren,
    input  [7:0]  a_addr,
    input  [31:0] a_din,
    input  [31:0] a_bm,
    output [31:0] a_dout,
    input         clk_b,
    input         b_men,
    input         b_wen,
    input         b_ren,
    input  [7:0]  b_addr,
    input  [31:0] b_din,
    input  [31:0] b_bm,
    output [31:0] b_dout,
    input         scan_mode
);

    wire        a_enable;
    wire        b_enable;
    wire [31:0] a_pins;
    wire [31:0] b_pins;
    reg         a_read;
    reg         b_read;
    reg  [31:0] a_data;
    reg  [31:0] b_data;

    // macro enables stay low during scan shift
    assign a_enable = a_men & ~scan_mode;
    assign b_enable = b_men & ~scan_mode;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
        .A_CLK       (clk_a),
        .A_MEN       (a_enable),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_pins),
        .A_BM        (a_bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk_b),
        .B_MEN       (b_enable),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_pins),
        .B_BM        (b_bm),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read data registers beside the pins
    // These have no reset because the wrapper has none and the data is only
    // used after a read has loaded it.
    always @(posedge clk_a) begin
        a_read <= a_enable & a_ren;
    end

    always @(posedge clk_a) begin
        if (a_read) begin
            a_data <= a_pins;
        end
    end

    always @(posedge clk_b) begin
        b_read <= b_enable & b_ren;
    end

    always @(posedge clk_b) begin
        if (b_read) begin
            b_data <= b_pins;
        end
    end

    assign a_dout = a_data;
    assign b_dout = b_data;

endmodule
