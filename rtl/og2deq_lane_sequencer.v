module og2deq_lane_sequencer #(
    parameter FIRST = 1
) (
    input            clk,
    input            rst_n,
    input            phase,
    input            upstream_event,
    input            seed_load,
    output reg       job_start,
    output reg [2:0] job_beam,
    output reg [3:0] job_window,
    output reg       job_first,
    output reg       seed_pending,
    output reg       active,
    output reg       idle
);

    // cycles from a job start to the last gated register update of that job
    localparam integer JOB_END = FIRST ? 48 : 58;
    localparam integer CREDIT_BITS = FIRST ? 10 : 6;
    localparam integer CREDIT_START = FIRST ? 249 : 18;

    reg  [CREDIT_BITS-1:0] credit;
    reg  [5:0]             since;
    reg  [CREDIT_BITS-1:0] cost;
    wire [CREDIT_BITS-1:0] credit_next;
    wire [5:0]             since_next;
    wire                   start_next;

    // upstream events still missing after this job, lane 1 counts symbols
    // and later lanes count the previous lane's finished jobs
    always @(*) begin
        if (FIRST) begin
            cost = (job_beam == 3'd7) ? 121 : 1;
        end else begin
            cost = (job_beam == 3'd7) ? 2 : (job_beam == 3'd6) ? 0 : 1;
        end
    end

    assign credit_next = credit + {{(CREDIT_BITS-1){1'b0}}, upstream_event} - (job_start ? cost : {CREDIT_BITS{1'b0}});
    assign since_next = job_start ? 6'd1 : (since > JOB_END) ? since : since + 6'd1;

    // a start needs the credit, a free forward slot and, where the store of
    // the previous pass is read on port B, a start cycle with phase 1
    assign start_next = ~credit[CREDIT_BITS-1] & (since >= 6'd15) & ~job_start & (FIRST ? 1'b1 : ~phase);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= -CREDIT_START;
            since <= JOB_END + 1;
            job_start <= 1'b0;
            job_beam <= 3'd0;
            job_window <= 4'd0;
            job_first <= 1'b1;
            seed_pending <= 1'b0;
            active <= 1'b0;
            idle <= 1'b1;
        end else begin
            credit <= credit_next;
            since <= since_next;
            job_start <= start_next;
            seed_pending <= seed_load;
            active <= start_next | (since_next <= JOB_END) | ~credit_next[CREDIT_BITS-1] | seed_load;
            idle <= ~(start_next | (since_next <= JOB_END) | ~credit_next[CREDIT_BITS-1] | seed_load);
            if (job_start) begin
                job_beam <= job_beam + 3'd1;
                if (job_beam == 3'd7) begin
                    job_window <= job_window + 4'd1;
                    job_first <= 1'b0;
                end
            end
        end
    end

endmodule
