module og2deq_soft_reader (
    input            clk,
    input            rst_n,
    input            trigger,
    input      [2:0] beam,
    input      [3:0] window,
    input            first,
    output reg       fwd_re,
    output reg [7:0] fwd_addr,
    output reg       acq_re,
    output reg [7:0] acq_addr,
    output reg [2:0] job_beam,
    output reg [3:0] job_window,
    output reg       job_first,
    output           window_trigger,
    output           data_valid,
    output     [2:0] data_slot,
    output           data_fwd_read,
    output           data_acq_read
);

    wire       run;
    wire [3:0] count;
    reg        fwd_hi;
    reg  [1:0] fwd_item;
    reg        acq_hi;
    reg  [1:0] acq_item;
    wire [2:0] slot;
    wire       slot_on;
    wire [4:0] fwd_block;
    wire [4:0] acq_block;
    wire [2:0] fwd_beam;
    wire [2:0] acq_beam;
    wire       fwd_exists;
    wire       acq_exists;
    reg  [5:0] tag_issue;
    reg  [5:0] tag_wait;
    reg  [5:0] tag_data;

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
        end else if (trigger) begin
            job_beam <= beam;
            job_window <= window;
            job_first <= first;
        end
    end

    // one read a port on every second cycle, 8 a job
    assign slot = count[3:1];
    assign slot_on = run & ~count[0];

    // forward order: lower E0, upper E0, lower W1, upper W1, lower W2,
    // lower E3, upper W2, upper E3, with E0 the block before the window,
    // W1 and W2 the window and E3 the block after it
    always @(*) begin
        case (slot)
            3'd0: {fwd_hi, fwd_item} = {1'b0, 2'd0};
            3'd1: {fwd_hi, fwd_item} = {1'b1, 2'd0};
            3'd2: {fwd_hi, fwd_item} = {1'b0, 2'd1};
            3'd3: {fwd_hi, fwd_item} = {1'b1, 2'd1};
            3'd4: {fwd_hi, fwd_item} = {1'b0, 2'd2};
            3'd5: {fwd_hi, fwd_item} = {1'b0, 2'd3};
            3'd6: {fwd_hi, fwd_item} = {1'b1, 2'd2};
            default: {fwd_hi, fwd_item} = {1'b1, 2'd3};
        endcase
    end

    // acquisition order, the same items counted from the far end of window j+1
    always @(*) begin
        case (slot)
            3'd0: {acq_hi, acq_item} = {1'b0, 2'd0};
            3'd1: {acq_hi, acq_item} = {1'b1, 2'd0};
            3'd2: {acq_hi, acq_item} = {1'b0, 2'd1};
            3'd3: {acq_hi, acq_item} = {1'b0, 2'd3};
            3'd4: {acq_hi, acq_item} = {1'b1, 2'd1};
            3'd5: {acq_hi, acq_item} = {1'b0, 2'd2};
            3'd6: {acq_hi, acq_item} = {1'b1, 2'd3};
            default: {acq_hi, acq_item} = {1'b1, 2'd2};
        endcase
    end

    assign fwd_block = {job_window, 1'b0} + {3'd0, fwd_item} - 5'd1;
    assign acq_block = {job_window, 1'b0} + 5'd4 - {3'd0, acq_item};
    assign fwd_beam = fwd_hi ? job_beam + 3'd1 : job_beam - 3'd1;
    assign acq_beam = acq_hi ? job_beam + 3'd1 : job_beam - 3'd1;

    // beams -1 and 8 and the time before the first window read as zero
    assign fwd_exists = (fwd_hi ? job_beam != 3'd7 : job_beam != 3'd0) & ~(job_first & fwd_item == 2'd0);
    assign acq_exists = acq_hi ? job_beam != 3'd7 : job_beam != 3'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_re <= 1'b0;
            fwd_addr <= 8'd0;
            acq_re <= 1'b0;
            acq_addr <= 8'd0;
            tag_issue <= 6'd0;
            tag_wait <= 6'd0;
            tag_data <= 6'd0;
        end else begin
            fwd_re <= slot_on & fwd_exists;
            acq_re <= slot_on & acq_exists;
            if (slot_on) begin
                fwd_addr <= {fwd_beam, fwd_block};
                acq_addr <= {acq_beam, acq_block};
            end
            tag_issue <= {slot_on, slot, slot_on & fwd_exists, slot_on & acq_exists};
            tag_wait <= tag_issue;
            tag_data <= tag_wait;
        end
    end

    assign window_trigger = run & (count == 4'd6);
    assign data_valid = tag_data[5];
    assign data_slot = tag_data[4:2];
    assign data_fwd_read = tag_data[1];
    assign data_acq_read = tag_data[0];

endmodule
