module og2deq_acs_backward (
    input  [63:0] metrics,
    input  [29:0] g0,
    input  [29:0] g1,
    output [63:0] next
);

    // state s leaves to s >> 1 with input bit 0 and to 4 + (s >> 1) with 1
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_state
            localparam integer BRANCH = (s % 2) + 2 * ((s / 2) % 2 + s / 4);

            wire [7:0] zero;
            wire [7:0] one;
            wire [7:0] gap;

            assign zero = metrics[8*(s/2) +: 8] + {3'd0, g0[5*BRANCH +: 5]};
            assign one = metrics[8*(4+s/2) +: 8] + {3'd0, g1[5*BRANCH +: 5]};

            // modulo compare by the sign of the 8-bit difference
            assign gap = zero - one;
            assign next[8*s +: 8] = gap[7] ? zero : one;
        end
    endgenerate

endmodule
