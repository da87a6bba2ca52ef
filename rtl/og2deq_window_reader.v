module og2deq_window_reader (
    input             clk,
    input             rst_n,
    input             trigger,
    input      [2:0]  beam,
    input      [3:0]  window,
    input             first,
    output reg        rd_en,
    output reg [7:0]  rd_addr,
    input      [31:0] rd_data,
    output reg [2:0]  job_beam,
    output reg [3:0]  job_window,
    output reg        job_first,
    output            fwd_pre,
    output            fwd_valid,
    output     [3:0]  fwd_index,
    output            fwd_bank,
    output     [14:0] fwd_entry,
    output            acq_valid,
    output     [3:0]  acq_index,
    output     [14:0] acq_entry
);

    wire       run;
    wire [3:0] count;
    wire [2:0] word;
    wire [1:0] block;
    reg  [5:0] tag_issue;
    reg  [5:0] tag_wait;
    reg  [5:0] tag_data;
    reg  [5:0] tag_second;
    reg  [5:0] tag_third;
    reg  [14:0] fwd_half;
    reg  [29:0] acq_word;
    wire       fwd_data;
    wire       fwd_second;
    wire       acq_second;
    wire       acq_third;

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

    // even counts read window j upward, odd counts window j+1 downward
    assign word = count[0] ? ~count[3:1] : count[3:1];
    assign block = job_window[1:0] + {1'b0, count[0]};

    // tag {valid, acquisition, word, bank} follows each read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_addr <= 8'd0;
            tag_issue <= 6'd0;
            tag_wait <= 6'd0;
            tag_data <= 6'd0;
            tag_second <= 6'd0;
            tag_third <= 6'd0;
        end else begin
            rd_en <= run;
            if (run) begin
                rd_addr <= {job_beam, block, word};
            end
            tag_issue <= {run, count[0], word, job_beam[0]};
            tag_wait <= tag_issue;
            tag_data <= tag_wait;
            tag_second <= tag_data;
            tag_third <= tag_second;
        end
    end

    assign fwd_data = tag_data[5] & ~tag_data[4];
    assign fwd_second = tag_second[5] & ~tag_second[4];
    assign acq_second = tag_second[5] & tag_second[4];
    assign acq_third = tag_third[5] & tag_third[4];

    // the next read replaces the port data, so keep what is used later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_half <= 15'd0;
            acq_word <= 30'd0;
        end else begin
            if (fwd_data) begin
                fwd_half <= rd_data[30:16];
            end
            if (tag_data[5] & tag_data[4]) begin
                acq_word <= {rd_data[30:16], rd_data[14:0]};
            end
        end
    end

    assign fwd_pre = tag_wait[5] & ~tag_wait[4] & (tag_wait[3:1] == 3'd0);
    assign fwd_valid = fwd_data | fwd_second;
    assign fwd_index = fwd_data ? {tag_data[3:1], 1'b0} : {tag_second[3:1], 1'b1};
    assign fwd_bank = fwd_data ? tag_data[0] : tag_second[0];
    assign fwd_entry = fwd_data ? rd_data[14:0] : fwd_half;

    assign acq_valid = acq_second | acq_third;
    assign acq_index = acq_second ? {~tag_second[3:1], 1'b0} : {~tag_third[3:1], 1'b1};
    assign acq_entry = acq_second ? acq_word[29:15] : acq_word[14:0];

endmodule
