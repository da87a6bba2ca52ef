module og2deq_branch_metric #(
    parameter FIRST = 0
) (
    input         clk,
    input         rst_n,
    input         in_valid,
    input  [3:0]  in_index,
    input         in_bank,
    input  [7:0]  z,
    input  [5:0]  law,
    input         pad,
    output        pre_valid,
    output [3:0]  pre_index,
    output        pre_bank,
    output        out_valid,
    output [3:0]  out_index,
    output        out_bank,
    output [29:0] g0,
    output [29:0] g1
);

    // level index L = u + 2 u1 + 2 u2 + u3 at level 32 L - 96, with g0 for
    // input bit 0 at L = 0 to 5 and g1 for input bit 1 at L = 1 to 6
    // Levels lie 32 apart, so only the nearest one and its two neighbors can
    // be closer than 45, where the metric reaches its limit of 31.
    wire signed [8:0] shifted;
    wire        [3:0] rounded;
    wire        [2:0] nearest;
    wire signed [8:0] offset;
    wire        [5:0] near_mag;
    wire        [6:0] below_mag;
    wire        [6:0] above_mag;
    wire        [11:0] near_square;
    wire        [11:0] below_square;
    wire        [11:0] above_square;
    wire        [34:0] metric;

    reg         [2:0] nearest_dist;
    reg         [5:0] offset_dist;
    reg         [5:0] law_dist;
    reg               pad_dist;
    reg         [5:0] tag_dist;
    reg         [2:0] nearest_square;
    reg         [4:0] near_metric;
    reg         [4:0] below_metric;
    reg         [4:0] above_metric;
    reg         [5:0] law_square;
    reg               pad_square;
    reg         [5:0] tag_square;
    reg         [5:0] tag_branch;

    // nearest level and the offset from it, -32 to 31
    assign shifted = $signed({z[7], z}) + 9'sd112;
    assign rounded = shifted[8:5];
    assign nearest = rounded[3] ? 3'd0 : (rounded > 4'd6) ? 3'd6 : rounded[2:0];
    assign offset = $signed({z[7], z}) + 9'sd96 - $signed({1'b0, nearest, 5'd0});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nearest_dist <= 3'd0;
            offset_dist <= 6'd0;
            law_dist <= 6'd0;
            pad_dist <= 1'b0;
            tag_dist <= 6'd0;
        end else begin
            nearest_dist <= nearest;
            offset_dist <= offset[5:0];
            law_dist <= law;
            pad_dist <= pad;
            tag_dist <= {in_valid, in_index, in_bank};
        end
    end

    // squares of the three distances
    assign near_mag = offset_dist[5] ? -offset_dist : offset_dist;
    assign below_mag = {offset_dist[5], offset_dist} + 7'd32;
    assign above_mag = 7'd32 - {offset_dist[5], offset_dist};
    assign near_square = near_mag * near_mag;
    assign below_square = below_mag[5:0] * below_mag[5:0];
    assign above_square = above_mag[5:0] * above_mag[5:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nearest_square <= 3'd0;
            near_metric <= 5'd0;
            below_metric <= 5'd0;
            above_metric <= 5'd0;
            law_square <= 6'd0;
            pad_square <= 1'b0;
            tag_square <= 6'd0;
        end else begin
            nearest_square <= nearest_dist;
            near_metric <= near_square[10:6];
            below_metric <= (below_mag > 7'd45) ? 5'd31 : below_square[10:6];
            above_metric <= (above_mag > 7'd45) ? 5'd31 : above_square[10:6];
            law_square <= law_dist;
            pad_square <= pad_dist;
            tag_square <= tag_dist;
        end
    end

    // metric of every level
    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : g_level
            assign metric[5*i +: 5] = (nearest_square == i) ? near_metric :
                                      (nearest_square == i + 1) ? below_metric :
                                      (nearest_square + 3'd1 == i) ? above_metric : 5'd31;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_branch <= 6'd0;
        end else begin
            tag_branch <= tag_square;
        end
    end

    generate
        if (FIRST) begin : g_plain
            reg [34:0] metric_reg;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    metric_reg <= 35'd0;
                end else begin
                    metric_reg <= pad_square ? 35'd0 : metric;
                end
            end

            assign g0 = metric_reg[29:0];
            assign g1 = metric_reg[34:5];
        end else begin : g_prior
            reg  [29:0] g0_reg;
            reg  [29:0] g1_reg;
            wire [4:0]  prior0;
            wire [4:0]  prior1;
            wire [29:0] sum0;
            wire [29:0] sum1;

            assign prior0 = law_square[5] ? 5'd0 : law_square[4:0];
            assign prior1 = law_square[5] ? -law_square[4:0] : 5'd0;

            for (i = 0; i < 6; i = i + 1) begin : g_sum
                wire [5:0] with0;
                wire [5:0] with1;

                assign with0 = {1'b0, metric[5*i +: 5]} + {1'b0, prior0};
                assign with1 = {1'b0, metric[5*(i+1) +: 5]} + {1'b0, prior1};
                assign sum0[5*i +: 5] = with0[5] ? 5'd31 : with0[4:0];
                assign sum1[5*i +: 5] = with1[5] ? 5'd31 : with1[4:0];
            end

            // branch metrics with the a-priori cost
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    g0_reg <= 30'd0;
                    g1_reg <= 30'd0;
                end else begin
                    g0_reg <= pad_square ? 30'd0 : sum0;
                    g1_reg <= pad_square ? 30'd0 : sum1;
                end
            end

            assign g0 = g0_reg;
            assign g1 = g1_reg;
        end
    endgenerate

    assign pre_valid = tag_square[5];
    assign pre_index = tag_square[4:1];
    assign pre_bank = tag_square[0];
    assign out_valid = tag_branch[5];
    assign out_index = tag_branch[4:1];
    assign out_bank = tag_branch[0];

endmodule
