module og2deq_canceller (
    input             clk,
    input             rst_n,
    input      [2:0]  apr_weight,
    input             in_valid,
    input      [3:0]  in_index,
    input             in_bank,
    input      [14:0] in_entry,
    input      [11:0] lo_window,
    input      [11:0] hi_window,
    input      [71:0] taps,
    output reg        out_valid,
    output reg [3:0]  out_index,
    output reg        out_bank,
    output reg [7:0]  out_y,
    output reg [7:0]  out_z,
    output reg [5:0]  out_law,
    output reg        out_pad,
    output reg [3:0]  out_center,
    output reg [3:0]  out_edge
);

    // windows hold {s[k+1], s[k], s[k-1]}, taps the seed order
    wire signed [3:0]  symbol [0:5];
    wire signed [11:0] tap [0:5];
    wire signed [15:0] product [0:5];
    wire signed [9:0]  weighted;
    wire        [3:0]  center;
    wire        [3:0]  edges;
    wire signed [17:0] sum;
    wire signed [10:0] estimate;
    wire signed [11:0] difference;

    reg  signed [15:0] product_reg [0:5];
    reg                pad_product;
    reg                pad_sum;
    reg        [5:0]   tag_product;
    reg        [7:0]   y_product;
    reg        [5:0]   law_product;
    reg        [7:0]   signs_product;
    reg  signed [17:0] sum_reg;
    reg        [5:0]   tag_sum;
    reg        [7:0]   y_sum;
    reg        [5:0]   law_sum;
    reg        [7:0]   signs_sum;
    integer            n;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_taps
            assign symbol[i] = lo_window[4*i +: 4];
            assign symbol[i+3] = hi_window[4*i +: 4];
        end
        for (i = 0; i < 6; i = i + 1) begin : g_products
            assign tap[i] = taps[12*i +: 12];
            assign product[i] = tap[i] * symbol[i];
        end
    endgenerate

    function [1:0] sign2;
        input [3:0] value;
        begin
            sign2 = {value[3], |value};
        end
    endfunction

    assign weighted = $signed(in_entry[13:8]) * $signed({1'b0, apr_weight});
    assign center = {sign2(hi_window[7:4]), sign2(lo_window[7:4])};
    assign edges = (in_index == 4'd0) ? {sign2(hi_window[3:0]), sign2(lo_window[3:0])}
                                     : {sign2(hi_window[11:8]), sign2(lo_window[11:8])};

    // products
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n < 6; n = n + 1) begin
                product_reg[n] <= 16'sd0;
            end
            tag_product <= 6'd0;
            y_product <= 8'd0;
            law_product <= 6'd0;
            signs_product <= 8'd0;
        end else begin
            for (n = 0; n < 6; n = n + 1) begin
                product_reg[n] <= product[n];
            end
            tag_product <= {in_valid, in_index, in_bank};
            y_product <= in_entry[7:0];
            law_product <= weighted[8:3];
            signs_product <= {edges, center};
        end
    end

    // estimate
    assign sum = product_reg[0] + product_reg[1] + product_reg[2] + product_reg[3] + product_reg[4] + product_reg[5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pad_product <= 1'b0;
            pad_sum <= 1'b0;
            sum_reg <= 18'sd0;
            tag_sum <= 6'd0;
            y_sum <= 8'd0;
            law_sum <= 6'd0;
            signs_sum <= 8'd0;
        end else begin
            pad_product <= in_entry[14];
            pad_sum <= pad_product;
            sum_reg <= sum;
            tag_sum <= tag_product;
            y_sum <= y_product;
            law_sum <= law_product;
            signs_sum <= signs_product;
        end
    end

    // cancelled sample
    assign estimate = sum_reg >>> 7;
    assign difference = $signed({{4{y_sum[7]}}, y_sum}) - estimate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_index <= 4'd0;
            out_bank <= 1'b0;
            out_y <= 8'd0;
            out_z <= 8'd0;
            out_law <= 6'd0;
            out_pad <= 1'b0;
            out_center <= 4'd0;
            out_edge <= 4'd0;
        end else begin
            out_valid <= tag_sum[5];
            out_index <= tag_sum[4:1];
            out_bank <= tag_sum[0];
            out_y <= y_sum;
            if (difference > 12'sd127) begin
                out_z <= 8'd127;
            end else if (difference < -12'sd128) begin
                out_z <= 8'h80;
            end else begin
                out_z <= difference[7:0];
            end
            out_law <= law_sum;
            out_pad <= pad_sum;
            out_center <= signs_sum[3:0];
            out_edge <= signs_sum[7:4];
        end
    end

endmodule
