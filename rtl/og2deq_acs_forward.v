module og2deq_acs_forward (
    input  [63:0] metrics,
    input  [29:0] g0,
    input  [29:0] g1,
    output [63:0] next
);

    // state s = 4 u1 + 2 u2 + u3 goes to 4 u + (s >> 1)
    // both predecessors of a state share s[2:1]
    // branch index s[0] + 2 (s[1] + s[2])
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_state
            localparam integer PAIR = s % 4;
            localparam integer BRANCH = 2 * ((PAIR % 2) + (PAIR / 2));

            wire [29:0] g;
            wire [7:0]  even;
            wire [7:0]  odd;
            wire [7:0]  gap;

            assign g = (s >= 4) ? g1 : g0;
            assign even = metrics[16*PAIR +: 8] + {3'd0, g[5*BRANCH +: 5]};
            assign odd = metrics[16*PAIR+8 +: 8] + {3'd0, g[5*BRANCH+5 +: 5]};

            // modulo compare by the sign of the 8-bit difference
            assign gap = even - odd;
            assign next[8*s +: 8] = gap[7] ? even : odd;
        end
    endgenerate

endmodule
