module og2deq_backward #(
    parameter FIRST = 0
) (
    input             clk,
    input             rst_n,
    input             trigger,
    input      [2:0]  beam,
    input      [3:0]  window,
    input             first,
    input      [3:0]  edge_first_in,
    input      [3:0]  edge_last_in,
    output            pop_bank,
    output     [3:0]  pop_index,
    input      [7:0]  pop_y,
    input      [7:0]  pop_z,
    input      [5:0]  pop_law,
    input             pop_pad,
    input      [3:0]  pop_signs,
    output reg        fm_re,
    output reg [7:0]  fm_addr,
    input             handoff,
    input      [63:0] handoff_metrics,
    output            out_valid,
    output     [3:0]  out_index,
    output reg [63:0] metrics,
    output     [29:0] g0,
    output     [29:0] g1,
    output     [7:0]  out_y,
    output     [7:0]  out_z,
    output     [5:0]  out_law,
    output            out_pad,
    output     [3:0]  out_signs,
    output reg [2:0]  job_beam,
    output reg [3:0]  job_window,
    output reg        job_first,
    output reg [3:0]  edge_first,
    output reg [3:0]  edge_last
);

    wire        run;
    wire [3:0]  count;
    reg         entry_valid;
    reg  [3:0]  entry_index;
    reg         entry_bank;
    reg  [26:0] entry;
    reg  [26:0] carried_dist;
    reg  [26:0] carried_square;
    reg  [26:0] carried_branch;
    wire [63:0] stepped;
    wire        g_valid;
    wire [3:0]  g_index;
    wire        g_bank;
    wire        pre_valid;
    wire [3:0]  pre_index;
    wire        pre_bank;

    og2deq_slot_timer u_timer (
        .clk     (clk),
        .rst_n   (rst_n),
        .trigger (trigger),
        .run     (run),
        .count   (count)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_beam <= 3'd0;
            job_window <= 4'd0;
            job_first <= 1'b0;
            edge_first <= 4'd0;
            edge_last <= 4'd0;
        end else if (trigger) begin
            job_beam <= beam;
            job_window <= window;
            job_first <= first;
            edge_first <= edge_first_in;
            edge_last <= edge_last_in;
        end
    end

    // pop latest first
    assign pop_bank = job_beam[0];
    assign pop_index = ~count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_index <= 4'd0;
            entry_bank <= 1'b0;
            entry <= 27'd0;
        end else begin
            entry_valid <= run;
            entry_index <= count;
            entry_bank <= pop_bank;
            entry <= {pop_y, pop_z, pop_law, pop_pad, pop_signs};
        end
    end

    og2deq_branch_metric #(
        .FIRST (FIRST)
    ) u_branch (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (entry_valid),
        .in_index  (entry_index),
        .in_bank   (entry_bank),
        .z         (entry[18:11]),
        .law       (entry[10:5]),
        .pad       (entry[4]),
        .pre_valid (pre_valid),
        .pre_index (pre_index),
        .pre_bank  (pre_bank),
        .out_valid (g_valid),
        .out_index (g_index),
        .out_bank  (g_bank),
        .g0        (g0),
        .g1        (g1)
    );

    // the symbol fields travel beside the branch metric pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carried_dist <= 27'd0;
            carried_square <= 27'd0;
            carried_branch <= 27'd0;
        end else begin
            carried_dist <= entry;
            carried_square <= carried_dist;
            carried_branch <= carried_square;
        end
    end

    assign out_valid = g_valid;
    assign out_index = g_index;
    assign out_y = carried_branch[26:19];
    assign out_z = carried_branch[18:11];
    assign out_law = carried_branch[10:5];
    assign out_pad = carried_branch[4];
    assign out_signs = carried_branch[3:0];

    // A_k must be at the read register in the cycle of its backward step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fm_re <= 1'b0;
            fm_addr <= 8'd0;
        end else begin
            fm_re <= entry_valid;
            if (entry_valid) begin
                fm_addr <= {3'd0, entry_bank, ~entry_index};
            end
        end
    end

    og2deq_acs_backward u_acs (
        .metrics (metrics),
        .g0      (g0),
        .g1      (g1),
        .next    (stepped)
    );

    // the last step of a window is never used, so the next window's start
    // vector from the acquisition unit takes precedence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metrics <= 64'd0;
        end else if (handoff) begin
            metrics <= handoff_metrics;
        end else if (g_valid) begin
            metrics <= stepped;
        end
    end

endmodule
