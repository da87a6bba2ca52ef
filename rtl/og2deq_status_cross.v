module og2deq_status_cross (
    input             clk,
    input             rst_n,
    input             ready,
    input             status_req,
    output reg        status_ack,
    output reg [35:0] status_hold,
    input             rot_err,
    input             drained,
    input             draining,
    input             in_flight,
    input      [31:0] rot_count
);

    wire request;
    wire take;

    og2deq_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_req),
        .q     (request)
    );

    assign take = request & ~status_ack & ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_ack <= 1'b0;
        end else if (take) begin
            status_ack <= 1'b1;
        end else if (!request) begin
            status_ack <= 1'b0;
        end
    end

    // No reset, so that a clk_rd reset cannot change it under a withdrawn
    // acknowledge. It loads again only once the datapath is ready, long
    // after the register port has stopped seeing that acknowledge.
    always @(posedge clk) begin
        if (take) begin
            status_hold <= {in_flight, draining, drained, rot_err, rot_count};
        end
    end

endmodule
