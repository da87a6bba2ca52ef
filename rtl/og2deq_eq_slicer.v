module og2deq_eq_slicer (
    input  signed [20:0] acc,
    output        [7:0]  sample,
    output               err_neg,
    output               err_zero
);

    wire signed [14:0] scaled;
    wire signed [8:0]  wide;
    wire signed [8:0]  biased;
    wire signed [3:0]  nearest;
    wire signed [3:0]  level;
    wire signed [8:0]  target;
    wire signed [8:0]  err;

    // the rounding constant is already in acc
    assign scaled = acc[20:6];
    assign sample = (scaled > 15'sd127) ? 8'h7f : (scaled < -15'sd128) ? 8'h80 : scaled[7:0];

    // nearest target level and the error against it
    assign wide = {sample[7], sample};
    assign biased = wide + 9'sd16;
    assign nearest = biased[8:5];
    assign level = (nearest > 4'sd3) ? 4'sd3 : (nearest < -4'sd3) ? -4'sd3 : nearest;
    assign target = {level, 5'd0};
    assign err = wide - target;
    assign err_neg = err[8];
    assign err_zero = (err == 9'sd0);

endmodule
