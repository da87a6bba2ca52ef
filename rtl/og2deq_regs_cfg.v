module og2deq_regs_cfg #(
    parameter LANES = 3
) (
    input              clk,
    input              rst_n,
    input              cfg_req,
    input              cfg_we,
    input      [11:0]  cfg_addr,
    input      [31:0]  cfg_wdata,
    output reg         cfg_ack,
    output reg [31:0]  cfg_rdata,
    output reg         settings_req,
    output reg [168:0] settings_hold,
    input              settings_ack,
    input              reload_req,
    output reg         reload_ack,
    output reg         command_req,
    output reg [1:0]   command_hold,
    input              command_ack,
    output reg         status_req,
    input      [35:0]  status_hold,
    input              status_ack
);

    localparam IDLE = 3'd0;
    localparam LOCAL = 3'd1;
    localparam COMMAND = 3'd2;
    localparam STATUS = 3'd3;
    localparam RELEASE = 3'd4;

    localparam [7:0] LANE_COUNT = LANES;
    localparam [31:0] ID_VALUE = {16'h4F32, LANE_COUNT, 8'h02};

    reg         request;
    reg         write;
    reg  [9:0]  word;
    reg  [10:0] wdata;
    reg  [2:0]  state;
    reg  [3:0]  eq_step;
    reg  [3:0]  ic_step;
    reg  [2:0]  apr_weight;
    wire [109:0] eq_seed;
    wire [47:0]  ic_seed;
    reg         pending;
    reg         answer_wait;
    reg         answer_sent;
    reg  [31:0] local_rdata;
    reg  [31:0] read_data;
    integer     i;

    wire        settings_ack_sync;
    wire        reload_req_sync;
    wire        command_ack_sync;
    wire        status_ack_sync;
    wire        take;
    wire        status_read;
    wire        command_write;
    wire        settings_write;
    wire        command_done;
    wire        status_done;
    wire        finish;
    wire        snap;
    wire        settings_done;
    wire        answer_start;

    // handshakes from clk_rd
    og2deq_sync u_settings_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (settings_ack),
        .q     (settings_ack_sync)
    );

    og2deq_sync u_reload_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reload_req),
        .q     (reload_req_sync)
    );

    og2deq_sync u_command_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (command_ack),
        .q     (command_ack_sync)
    );

    og2deq_sync u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // host inputs
    // The request register is held in reset with the synchronizers until the
    // second edge after the release and first samples cfg_req at the third, so
    // the first request is taken at the fourth edge, when the acknowledge
    // synchronizers hold live values again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            write <= 1'b0;
            word <= 10'd0;
            wdata <= 11'd0;
        end else begin
            request <= cfg_req;
            if (cfg_req) begin
                write <= cfg_we;
                word <= cfg_addr[11:2];
                wdata <= cfg_wdata[10:0];
            end
        end
    end

    // transfer decode
    assign take = request & (state == IDLE);
    assign status_read = ~write & ((word == 10'd3) | (word == 10'd4));
    assign command_write = write & (word == 10'd2);
    assign settings_write = take & write & ((word == 10'd1) | ((word >= 10'd16) & (word <= 10'd26)) | ((word >= 10'd32) & (word <= 10'd37)));
    assign command_done = (state == COMMAND) & command_req & command_ack_sync;
    assign status_done = (state == STATUS) & status_req & status_ack_sync;
    assign finish = (state == LOCAL) | command_done | status_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        if (status_read) begin
                            state <= STATUS;
                        end else if (command_write) begin
                            state <= COMMAND;
                        end else begin
                            state <= LOCAL;
                        end
                    end
                end
                LOCAL: begin
                    state <= RELEASE;
                end
                COMMAND: begin
                    if (command_done) begin
                        state <= RELEASE;
                    end
                end
                STATUS: begin
                    if (status_done) begin
                        state <= RELEASE;
                    end
                end
                default: begin
                    if (!request) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // settings registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_step <= 4'd1;
            ic_step <= 4'd1;
            apr_weight <= 3'd0;
        end else if (settings_write & (word == 10'd1)) begin
            eq_step <= wdata[3:0];
            ic_step <= wdata[7:4];
            apr_weight <= wdata[10:8];
        end
    end

    genvar s;
    generate
        for (s = 0; s < 11; s = s + 1) begin : g_eq_seed
            reg [9:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= (s == 3) ? 10'h040 : 10'd0;
                end else if (settings_write & (word == 16 + s)) begin
                    value <= wdata[9:0];
                end
            end

            assign eq_seed[10 * s +: 10] = value;
        end

        for (s = 0; s < 6; s = s + 1) begin : g_ic_seed
            reg [7:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else if (settings_write & (word == 32 + s)) begin
                    value <= wdata[7:0];
                end
            end

            assign ic_seed[8 * s +: 8] = value;
        end
    endgenerate

    // read data
    always @(*) begin
        local_rdata = 32'd0;
        if (word == 10'd0) begin
            local_rdata = ID_VALUE;
        end
        if (word == 10'd1) begin
            local_rdata = {21'd0, apr_weight, ic_step, eq_step};
        end
        for (i = 0; i < 11; i = i + 1) begin
            if (word == 16 + i) begin
                local_rdata = {22'd0, eq_seed[10 * i +: 10]};
            end
        end
        for (i = 0; i < 6; i = i + 1) begin
            if (word == 32 + i) begin
                local_rdata = {24'd0, ic_seed[8 * i +: 8]};
            end
        end
    end

    always @(*) begin
        if (state != STATUS) begin
            read_data = local_rdata;
        end else if (word == 10'd3) begin
            read_data = {28'd0, status_hold[35:32]};
        end else begin
            read_data = status_hold[31:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= finish;
            if (finish & ~write) begin
                cfg_rdata <= read_data;
            end else begin
                cfg_rdata <= 32'd0;
            end
        end
    end

    // command request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_req <= 1'b0;
        end else if (command_done) begin
            command_req <= 1'b0;
        end else if ((state == COMMAND) & ~command_ack_sync) begin
            command_req <= 1'b1;
        end
    end

    // no reset, so that a reset during a crossing cannot change it
    always @(posedge clk) begin
        if ((state == COMMAND) & ~command_req & ~command_ack_sync) begin
            command_hold <= wdata[1:0];
        end
    end

    // status request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_req <= 1'b0;
        end else if (status_done) begin
            status_req <= 1'b0;
        end else if ((state == STATUS) & ~status_ack_sync) begin
            status_req <= 1'b1;
        end
    end

    // settings snapshot
    assign snap = pending & ~settings_req & ~settings_ack_sync;
    assign settings_done = settings_req & settings_ack_sync;
    assign answer_start = reload_req_sync & ~reload_ack & ~answer_wait & ~answer_sent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            settings_req <= 1'b0;
        end else begin
            pending <= settings_write | answer_start | (pending & ~snap);
            if (snap) begin
                settings_req <= 1'b1;
            end else if (settings_done) begin
                settings_req <= 1'b0;
            end
        end
    end

    // no reset, so that a reset during a crossing cannot change it
    always @(posedge clk) begin
        if (snap) begin
            settings_hold <= {ic_seed, eq_seed, apr_weight, ic_step, eq_step};
        end
    end

    // reload answer
    // The answer is a snapshot taken after the reload request was seen.
    // A clk_rd reset of at least 3 clk_cfg cycles shows here as reload_req
    // low, which cancels an answer begun before that reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_wait <= 1'b0;
            answer_sent <= 1'b0;
            reload_ack <= 1'b0;
        end else if (!reload_req_sync) begin
            answer_wait <= 1'b0;
            answer_sent <= 1'b0;
            reload_ack <= 1'b0;
        end else begin
            answer_wait <= answer_start | (answer_wait & ~snap);
            answer_sent <= (answer_wait & snap) | (answer_sent & ~settings_done);
            reload_ack <= reload_ack | (answer_sent & settings_done);
        end
    end

endmodule
