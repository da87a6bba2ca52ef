module og2deq_settings_cross (
    input              clk,
    input              rst_n,
    input              settings_req,
    input      [168:0] settings_hold,
    output reg         settings_ack,
    output reg         reload_req,
    input              reload_ack,
    input              boundary,
    output reg [3:0]   eq_step,
    output reg [3:0]   ic_step,
    output reg [2:0]   apr_weight,
    output reg [109:0] eq_seed,
    output reg [47:0]  ic_seed,
    output reg         seed_load,
    output reg         ready
);

    localparam [109:0] EQ_SEED_RESET = 110'h040 << 30;

    reg  [1:0] live;
    wire       request;
    wire       answered;
    wire       load;

    og2deq_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (settings_req),
        .q     (request)
    );

    og2deq_sync u_answer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reload_ack),
        .q     (answered)
    );

    // settings copy
    assign load = request & ~settings_ack & boundary;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_step <= 4'd1;
            ic_step <= 4'd1;
            apr_weight <= 3'd0;
            eq_seed <= EQ_SEED_RESET;
            ic_seed <= 48'd0;
        end else if (load) begin
            eq_step <= settings_hold[3:0];
            ic_step <= settings_hold[7:4];
            apr_weight <= settings_hold[10:8];
            eq_seed <= settings_hold[120:11];
            ic_seed <= settings_hold[168:121];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_ack <= 1'b0;
        end else if (load) begin
            settings_ack <= 1'b1;
        end else if (!request) begin
            settings_ack <= 1'b0;
        end
    end

    // reload after reset
    // The request waits until the answer synchronizer has refilled and shows
    // the last answer withdrawn, so an answer to a request from before the
    // reset is never taken for a new one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 2'b00;
            reload_req <= 1'b0;
            seed_load <= 1'b0;
            ready <= 1'b0;
        end else begin
            live <= {live[0], 1'b1};
            reload_req <= (live[1] & ~reload_req & ~seed_load & ~ready & ~answered) | (reload_req & ~answered);
            seed_load <= reload_req & answered;
            ready <= ready | seed_load;
        end
    end

endmodule
