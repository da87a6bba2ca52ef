module og2deq_command_cross (
    input            clk,
    input            rst_n,
    input            ready,
    input            command_req,
    input      [1:0] command_hold,
    output reg       command_ack,
    output reg       drain_cmd,
    output reg       clear_cmd
);

    wire request;
    wire take;

    og2deq_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (command_req),
        .q     (request)
    );

    // act once per request, and only on a ready datapath
    assign take = request & ~command_ack & ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_ack <= 1'b0;
        end else if (take) begin
            command_ack <= 1'b1;
        end else if (!request) begin
            command_ack <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_cmd <= 1'b0;
            clear_cmd <= 1'b0;
        end else if (take) begin
            drain_cmd <= command_hold[0];
            clear_cmd <= command_hold[1];
        end else begin
            drain_cmd <= 1'b0;
            clear_cmd <= 1'b0;
        end
    end

endmodule
