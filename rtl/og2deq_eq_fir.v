module og2deq_eq_fir (
    input                    clk,
    input                    rst_n,
    input      [87:0]        samples,
    input      [109:0]       coefs,
    output reg signed [20:0] acc
);

    // Each sample is split into a signed low nibble and a high nibble plus
    // the carry of bit 3, v = low + 16 high, both recoded as two radix-4
    // digits. Stage 1 sums the low and the high products of three taps at a
    // time, stage 2 adds the groups with the rounding constant.
    wire signed [13:0] low_product  [0:10];
    wire signed [13:0] high_product [0:10];
    wire signed [14:0] low_group    [0:3];
    wire signed [14:0] high_group   [0:3];
    wire signed [16:0] low_total;
    wire signed [16:0] high_total;
    wire signed [20:0] high_shifted;

    reg  signed [14:0] low_s2  [0:3];
    reg  signed [14:0] high_s2 [0:3];

    genvar  t;
    genvar  d;
    integer i;

    generate
        for (t = 0; t < 11; t = t + 1) begin : g_tap
            wire signed [9:0]  coef;
            wire        [8:0]  bits;
            wire signed [11:0] row [0:3];
            wire        [3:0]  negative;
            wire signed [13:0] low_row0;
            wire signed [13:0] low_row1;
            wire signed [13:0] high_row0;
            wire signed [13:0] high_row1;

            assign coef = coefs[10 * t +: 10];
            assign bits = {samples[8 * t +: 8], 1'b0};

            // radix-4 digit d takes bits 2d+1, 2d and 2d-1
            for (d = 0; d < 4; d = d + 1) begin : g_digit
                wire        [2:0]  triple;
                wire               one;
                wire               two;
                wire signed [10:0] magnitude;

                assign triple = bits[2 * d +: 3];
                assign one = triple[1] ^ triple[0];
                assign two = (triple == 3'b011) | (triple == 3'b100);
                assign negative[d] = triple[2] & ~(triple[1] & triple[0]);
                assign magnitude = one ? {coef[9], coef} : two ? {coef, 1'b0} : 11'sd0;
                assign row[d] = {magnitude[10], magnitude} ^ {12{negative[d]}};
            end

            // a negative row is inverted here and its one is added in the sum
            assign low_row0 = row[0];
            assign low_row1 = {row[1], 2'b00};
            assign high_row0 = row[2];
            assign high_row1 = {row[3], 2'b00};
            assign low_product[t] = low_row0 + low_row1 + {11'd0, negative[1], 1'b0, negative[0]};
            assign high_product[t] = high_row0 + high_row1 + {11'd0, negative[3], 1'b0, negative[2]};
        end
    endgenerate

    // stage 1, groups of three taps
    assign low_group[0] = low_product[0] + low_product[1] + low_product[2];
    assign low_group[1] = low_product[3] + low_product[4] + low_product[5];
    assign low_group[2] = low_product[6] + low_product[7] + low_product[8];
    assign low_group[3] = low_product[9] + low_product[10];
    assign high_group[0] = high_product[0] + high_product[1] + high_product[2];
    assign high_group[1] = high_product[3] + high_product[4] + high_product[5];
    assign high_group[2] = high_product[6] + high_product[7] + high_product[8];
    assign high_group[3] = high_product[9] + high_product[10];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                low_s2[i] <= 15'sd0;
                high_s2[i] <= 15'sd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                low_s2[i] <= low_group[i];
                high_s2[i] <= high_group[i];
            end
        end
    end

    // stage 2, total with the rounding constant of the output shift
    assign low_total = low_s2[0] + low_s2[1] + low_s2[2] + low_s2[3];
    assign high_total = high_s2[0] + high_s2[1] + high_s2[2] + high_s2[3];
    assign high_shifted = {high_total, 4'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= 21'sd0;
        end else begin
            acc <= high_shifted + low_total + 21'sd32;
        end
    end

endmodule
