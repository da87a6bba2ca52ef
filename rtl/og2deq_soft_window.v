module og2deq_soft_window (
    input             clk,
    input             rst_n,
    input             reverse,
    input             data_valid,
    input      [2:0]  data_slot,
    input             data_read,
    input      [31:0] rdata,
    input             shift,
    input             last_load,
    output reg [11:0] lo_window,
    output reg [11:0] hi_window
);

    wire [31:0] ordered;
    wire [31:0] word;
    wire        take_lo_first;
    wire        take_hi_first;
    wire        take_stage;
    wire        take_lo_last;
    wire        take_hi_last;
    wire        first_load;
    wire        middle_load;
    reg  [3:0]  lo_first;
    reg  [3:0]  hi_first;
    reg  [3:0]  lo_last;
    reg  [3:0]  hi_last;
    reg  [31:0] stage;
    reg  [31:0] lo_queue;
    reg  [31:0] hi_queue;

    // the acquisition walks backward in time, so its words are taken with
    // the symbol order reversed
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_order
            assign ordered[4*i +: 4] = reverse ? rdata[4*(7-i) +: 4] : rdata[4*i +: 4];
        end
    endgenerate

    assign word = data_read ? ordered : 32'd0;

    // read slots, see the soft-symbol reader for the two orders
    assign take_lo_first = data_valid & (data_slot == 3'd0);
    assign take_hi_first = data_valid & (data_slot == 3'd1);
    assign take_stage = data_valid & ((data_slot == 3'd2) | (data_slot == (reverse ? 3'd5 : 3'd4)));
    assign take_lo_last = data_valid & (data_slot == (reverse ? 3'd3 : 3'd5));
    assign take_hi_last = data_valid & (data_slot == (reverse ? 3'd6 : 3'd7));
    assign first_load = data_valid & (data_slot == (reverse ? 3'd4 : 3'd3));
    assign middle_load = data_valid & (data_slot == (reverse ? 3'd7 : 3'd6));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lo_first <= 4'd0;
            hi_first <= 4'd0;
            lo_last <= 4'd0;
            hi_last <= 4'd0;
            stage <= 32'd0;
        end else begin
            if (take_lo_first) begin
                lo_first <= word[31:28];
            end
            if (take_hi_first) begin
                hi_first <= word[31:28];
            end
            if (take_lo_last) begin
                lo_last <= word[3:0];
            end
            if (take_hi_last) begin
                hi_last <= word[3:0];
            end
            if (take_stage) begin
                stage <= word;
            end
        end
    end

    // three-symbol windows, the oldest symbol of the stream in [3:0]
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lo_window <= 12'd0;
            hi_window <= 12'd0;
        end else if (first_load) begin
            lo_window <= {stage[7:0], lo_first};
            hi_window <= {word[7:0], hi_first};
        end else if (shift) begin
            lo_window <= {lo_queue[3:0], lo_window[11:4]};
            hi_window <= {hi_queue[3:0], hi_window[11:4]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lo_queue <= 32'd0;
            hi_queue <= 32'd0;
        end else if (first_load) begin
            lo_queue <= {8'd0, stage[31:8]};
            hi_queue <= {8'd0, word[31:8]};
        end else if (middle_load) begin
            lo_queue <= stage;
            hi_queue <= word;
        end else if (last_load) begin
            lo_queue <= {28'd0, lo_last};
            hi_queue <= {28'd0, hi_last};
        end else if (shift) begin
            lo_queue <= {4'd0, lo_queue[31:4]};
            hi_queue <= {4'd0, hi_queue[31:4]};
        end
    end

endmodule
