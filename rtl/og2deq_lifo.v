module og2deq_lifo #(
    parameter FIRST = 0,
    parameter LAST  = 0
) (
    input        clk,
    input        rst_n,
    input        push,
    input        push_bank,
    input  [3:0] push_index,
    input  [7:0] push_y,
    input  [7:0] push_z,
    input  [5:0] push_law,
    input        push_pad,
    input  [3:0] push_signs,
    input  [3:0] push_edge,
    input        pop_bank,
    input  [3:0] pop_index,
    output [7:0] pop_y,
    output [7:0] pop_z,
    output [5:0] pop_law,
    output       pop_pad,
    output [3:0] pop_signs,
    output [3:0] edge_first,
    output [3:0] edge_last
);

    // lane 1 keeps the sample and the pad flag, later lanes also the
    // cancelled sample, the weighted a-priori value and the center signs of
    // the soft symbols, and the final lane no sample to pass on
    localparam integer WIDTH = FIRST ? 9 : LAST ? 19 : 27;

    wire [WIDTH-1:0] push_entry;
    wire [WIDTH-1:0] pop_entry;
    reg  [32*WIDTH-1:0] entries;

    generate
        if (FIRST) begin : g_first
            assign push_entry = {push_y, push_pad};
            assign pop_y = pop_entry[8:1];
            assign pop_z = pop_entry[8:1];
            assign pop_law = 6'd0;
            assign pop_pad = pop_entry[0];
            assign pop_signs = 4'd0;
            assign edge_first = 4'd0;
            assign edge_last = 4'd0;
        end else begin : g_later
            reg [3:0] first_reg;
            reg [3:0] last_reg;

            if (LAST) begin : g_final
                assign push_entry = {push_z, push_law, push_pad, push_signs};
                assign pop_y = 8'd0;
                assign pop_z = pop_entry[18:11];
            end else begin : g_middle
                assign push_entry = {push_y, push_z, push_law, push_pad, push_signs};
                assign pop_y = pop_entry[26:19];
                assign pop_z = pop_entry[18:11];
            end
            assign pop_law = pop_entry[10:5];
            assign pop_pad = pop_entry[4];
            assign pop_signs = pop_entry[3:0];

            // signs of s[16j-1] and s[16j+16], which the window's own
            // entries do not hold
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    first_reg <= 4'd0;
                    last_reg <= 4'd0;
                end else if (push) begin
                    if (push_index == 4'd0) begin
                        first_reg <= push_edge;
                    end
                    if (push_index == 4'd15) begin
                        last_reg <= push_edge;
                    end
                end
            end

            assign edge_first = first_reg;
            assign edge_last = last_reg;
        end
    endgenerate

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entries[WIDTH*e +: WIDTH] <= {WIDTH{1'b0}};
                end else if (push & ({push_bank, push_index} == e)) begin
                    entries[WIDTH*e +: WIDTH] <= push_entry;
                end
            end
        end
    endgenerate

    assign pop_entry = entries[WIDTH*{pop_bank, pop_index} +: WIDTH];

endmodule
