module og2deq_eq_lms (
    input  [175:0] coefs,
    input  [10:0]  sign_neg,
    input  [10:0]  sign_zero,
    input          err_neg,
    input          err_zero,
    input  [3:0]   step,
    input          enable,
    output [175:0] updated
);

    genvar t;

    // c - step * sgn(e) * sgn(v), saturated to 16 bits
    generate
        for (t = 0; t < 11; t = t + 1) begin : g_tap
            wire signed [15:0] coef;
            wire               hold;
            wire               rise;
            wire signed [16:0] delta;
            wire signed [16:0] sum;

            assign coef = coefs[16 * t +: 16];
            assign hold = ~enable | err_zero | sign_zero[t];
            assign rise = err_neg ^ sign_neg[t];
            assign delta = hold ? 17'sd0 : rise ? {13'd0, step} : -{13'd0, step};
            assign sum = coef + delta;
            assign updated[16 * t +: 16] = (sum > 17'sd32767) ? 16'h7fff : (sum < -17'sd32768) ? 16'h8000 : sum[15:0];
        end
    endgenerate

endmodule
