module og2deq_llr (
    input             clk,
    input             rst_n,
    input             in_valid,
    input      [3:0]  in_index,
    input      [63:0] forward,
    input      [63:0] backward,
    input      [29:0] g0,
    input      [29:0] g1,
    input      [5:0]  in_law,
    input             in_pad,
    input      [7:0]  in_y,
    input      [7:0]  in_z,
    input      [3:0]  in_signs,
    output            last_valid,
    output     [3:0]  last_index,
    output reg        out_valid,
    output reg [3:0]  out_index,
    output reg [5:0]  app,
    output reg [5:0]  ext,
    output reg        bit_out,
    output reg [3:0]  soft_value,
    output reg        out_pad,
    output reg [7:0]  out_y,
    output reg [7:0]  out_z,
    output reg [3:0]  out_signs
);

    // payload {law, pad, y, z, signs} beside the sums
    wire [26:0]  payload;
    wire [63:0]  forward_rel;
    wire [63:0]  backward_rel;
    wire [159:0] sums;
    wire [39:0]  halves;
    wire [9:0]   best0;
    wire [9:0]   best1;
    wire signed [9:0]  raw_next;
    wire signed [10:0] extrinsic;
    wire [5:0]   app_next;
    wire [5:0]   ext_next;
    wire [4:0]   magnitude;
    wire [3:0]   level;

    reg  [159:0] sums_reg;
    reg  [4:0]   tag_sum;
    reg  [26:0]  payload_sum;
    reg  [39:0]  halves_reg;
    reg  [4:0]   tag_half;
    reg  [26:0]  payload_half;
    reg  signed [9:0] raw;
    reg  [4:0]   tag_raw;
    reg  [26:0]  payload_raw;

    genvar s;
    genvar h;

    assign payload = {in_law, in_pad, in_y, in_z, in_signs};

    function [9:0] smaller;
        input [9:0] a;
        input [9:0] b;
        begin
            smaller = ($signed(a) < $signed(b)) ? a : b;
        end
    endfunction

    // vectors relative to state 0, exact in signed 8 bits, and the sums
    // A[s] + g(s, u) + B[4u + (s >> 1)] in 10 bits
    assign forward_rel[7:0] = 8'd0;
    assign backward_rel[7:0] = 8'd0;

    generate
        for (s = 1; s < 8; s = s + 1) begin : g_relative
            assign forward_rel[8*s +: 8] = forward[8*s +: 8] - forward[7:0];
            assign backward_rel[8*s +: 8] = backward[8*s +: 8] - backward[7:0];
        end

        for (s = 0; s < 8; s = s + 1) begin : g_sum
            localparam integer BRANCH = (s % 2) + 2 * ((s / 2) % 2 + s / 4);

            wire signed [9:0] a;
            wire signed [9:0] b0;
            wire signed [9:0] b1;

            assign a = $signed(forward_rel[8*s +: 8]);
            assign b0 = $signed(backward_rel[8*(s/2) +: 8]);
            assign b1 = $signed(backward_rel[8*(4+s/2) +: 8]);
            assign sums[10*s +: 10] = a + $signed({5'd0, g0[5*BRANCH +: 5]}) + b0;
            assign sums[80+10*s +: 10] = a + $signed({5'd0, g1[5*BRANCH +: 5]}) + b1;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_reg <= 160'd0;
            tag_sum <= 5'd0;
            payload_sum <= 27'd0;
        end else begin
            sums_reg <= sums;
            tag_sum <= {in_valid, in_index};
            payload_sum <= payload;
        end
    end

    // minimum over the states, two levels, then the third
    generate
        for (h = 0; h < 4; h = h + 1) begin : g_half
            wire [9:0] left;
            wire [9:0] right;

            assign left = smaller(sums_reg[40*h +: 10], sums_reg[40*h+10 +: 10]);
            assign right = smaller(sums_reg[40*h+20 +: 10], sums_reg[40*h+30 +: 10]);
            assign halves[10*h +: 10] = smaller(left, right);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halves_reg <= 40'd0;
            tag_half <= 5'd0;
            payload_half <= 27'd0;
        end else begin
            halves_reg <= halves;
            tag_half <= tag_sum;
            payload_half <= payload_sum;
        end
    end

    assign best0 = smaller(halves_reg[9:0], halves_reg[19:10]);
    assign best1 = smaller(halves_reg[29:20], halves_reg[39:30]);
    assign raw_next = $signed(best0) - $signed(best1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw <= 10'sd0;
            tag_raw <= 5'd0;
            payload_raw <= 27'd0;
        end else begin
            raw <= raw_next;
            tag_raw <= tag_half;
            payload_raw <= payload_half;
        end
    end

    assign last_valid = tag_raw[4];
    assign last_index = tag_raw[3:0];

    // saturation and soft mapping, padding gives zero
    assign extrinsic = $signed({raw[9], raw}) - $signed(payload_raw[26:21]);
    assign app_next = (raw > 10'sd31) ? 6'd31 : (raw < -10'sd32) ? 6'h20 : raw[5:0];
    assign ext_next = (extrinsic > 11'sd31) ? 6'd31 : (extrinsic < -11'sd32) ? 6'h20 : extrinsic[5:0];
    assign magnitude = app_next[5] ? -app_next[4:0] : app_next[4:0];
    assign level = (app_next == 6'h20) ? 4'd7 : (magnitude[4:1] > 4'd7) ? 4'd7 : {1'b0, magnitude[3:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_index <= 4'd0;
            app <= 6'd0;
            ext <= 6'd0;
            bit_out <= 1'b0;
            soft_value <= 4'd0;
            out_pad <= 1'b0;
            out_y <= 8'd0;
            out_z <= 8'd0;
            out_signs <= 4'd0;
        end else begin
            out_valid <= tag_raw[4];
            out_index <= tag_raw[3:0];
            out_pad <= payload_raw[20];
            out_y <= payload_raw[19:12];
            out_z <= payload_raw[11:4];
            out_signs <= payload_raw[3:0];
            if (payload_raw[20]) begin
                app <= 6'd0;
                ext <= 6'd0;
                bit_out <= 1'b0;
                soft_value <= 4'd0;
            end else begin
                app <= app_next;
                ext <= ext_next;
                bit_out <= raw > 10'sd0;
                soft_value <= app_next[5] ? -level : level;
            end
        end
    end

endmodule
