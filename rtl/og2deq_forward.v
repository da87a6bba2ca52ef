module og2deq_forward (
    input             clk,
    input             rst_n,
    input             pre_valid,
    input      [3:0]  pre_index,
    input             pre_bank,
    input             g_valid,
    input      [3:0]  g_index,
    input      [29:0] g0,
    input      [29:0] g1,
    input      [2:0]  beam,
    input      [3:0]  window,
    input             first,
    output reg        fm_we,
    output reg [7:0]  fm_addr,
    output reg [63:0] metrics,
    output reg [2:0]  job_beam,
    output reg [3:0]  job_window,
    output reg        job_first
);

    wire        start;
    wire [63:0] stepped;
    wire [63:0] stored;

    assign start = pre_valid & (pre_index == 4'd0);

    og2deq_acs_forward u_acs (
        .metrics (metrics),
        .g0      (g0),
        .g1      (g1),
        .next    (stepped)
    );

    og2deq_end_state u_end_state (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (g_valid & (g_index == 4'd15)),
        .write_beam (job_beam),
        .write_data (stepped),
        .read_beam  (beam),
        .read_data  (stored)
    );

    // the window starts from the beam's end state, or from zero after a reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metrics <= 64'd0;
            job_beam <= 3'd0;
            job_window <= 4'd0;
            job_first <= 1'b0;
        end else if (start) begin
            metrics <= first ? 64'd0 : stored;
            job_beam <= beam;
            job_window <= window;
            job_first <= first;
        end else if (g_valid) begin
            metrics <= stepped;
        end
    end

    // A_k is written in the cycle in which it is the current metric vector
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fm_we <= 1'b0;
            fm_addr <= 8'd0;
        end else begin
            fm_we <= pre_valid;
            if (pre_valid) begin
                fm_addr <= {3'd0, pre_bank, pre_index};
            end
        end
    end

endmodule
