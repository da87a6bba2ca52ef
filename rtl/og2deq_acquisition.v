module og2deq_acquisition (
    input         clk,
    input         rst_n,
    input         g_valid,
    input  [3:0]  g_index,
    input  [29:0] g0,
    input  [29:0] g1,
    output        handoff,
    output [63:0] handoff_metrics
);

    reg  [63:0] metrics;
    wire [63:0] stepped;

    og2deq_acs_backward u_acs (
        .metrics (metrics),
        .g0      (g0),
        .g1      (g1),
        .next    (stepped)
    );

    // every window starts from equal metrics, so the vector returns to zero
    // once the last step has been handed to the backward unit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metrics <= 64'd0;
        end else if (g_valid) begin
            metrics <= (g_index == 4'd15) ? 64'd0 : stepped;
        end
    end

    assign handoff = g_valid & (g_index == 4'd15);
    assign handoff_metrics = stepped;

endmodule
