module og2deq_output (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             scan_mode,
    input             job_done,
    input             rob_clk,
    input             rob_we,
    input      [7:0]  rob_addr,
    input      [31:0] rob_data,
    input      [31:0] rob_mask,
    output reg        dec_valid,
    output reg [2:0]  dec_beam,
    output reg        dec_bit,
    output reg [5:0]  dec_llr,
    output            idle
);

    reg  [2:0]  job_beam;
    reg  [3:0]  pending;
    reg         reading;
    reg  [2:0]  read_window;
    reg  [4:0]  read_word;
    reg  [1:0]  phase;
    reg         req;
    reg  [7:0]  req_addr;
    reg         req_d1;
    reg         req_half_d1;
    reg         emit_on;
    reg  [1:0]  emit_byte;
    reg         emit_half;

    wire        window_done;
    wire        window_last;
    wire        take;
    wire        gclk;
    wire [31:0] word;
    wire [7:0]  decision;

    // windows whose job (7, j) is done
    assign window_done = job_done & (job_beam == 3'd7);
    assign window_last = reading & (phase == 2'd3) & (read_word == 5'd31);
    assign take = (pending != 4'd0) & (~reading | window_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_beam <= 3'd0;
            pending <= 4'd0;
        end else begin
            if (job_done) begin
                job_beam <= job_beam + 3'd1;
            end
            pending <= pending + {3'd0, window_done} - {3'd0, take};
        end
    end

    // one word every 4 cycles, windows back to back
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_window <= 3'd0;
            read_word <= 5'd0;
            phase <= 2'd0;
        end else begin
            if (take) begin
                reading <= 1'b1;
            end else if (window_last) begin
                reading <= 1'b0;
            end
            if (reading) begin
                phase <= phase + 2'd1;
            end
            if (reading & phase == 2'd3) begin
                read_word <= read_word + 5'd1;
            end
            if (window_last) begin
                read_window <= read_window + 3'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
            req_addr <= 8'd0;
            req_d1 <= 1'b0;
            req_half_d1 <= 1'b0;
        end else begin
            req <= reading & (phase == 2'd0);
            if (reading & phase == 2'd0) begin
                req_addr <= {read_window, read_word};
            end
            req_d1 <= req;
            if (req) begin
                req_half_d1 <= req_addr[0];
            end
        end
    end

    // read side of the reorder buffer
    og2deq_clock_gate u_cg (
        .clk         (clk),
        .enable      (reading | req | req_d1 | emit_on),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    og2deq_sram u_rob (
        .clk_a     (rob_clk),
        .a_men     (rob_we),
        .a_wen     (rob_we),
        .a_ren     (1'b0),
        .a_addr    (rob_addr),
        .a_din     (rob_data),
        .a_bm      (rob_mask),
        .a_dout    (),
        .clk_b     (gclk),
        .b_men     (req),
        .b_wen     (1'b0),
        .b_ren     (req),
        .b_addr    (req_addr),
        .b_din     (32'd0),
        .b_bm      (32'd0),
        .b_dout    (word),
        .scan_mode (scan_mode)
    );

    // read data is valid two cycles after the request and held until the next
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_on <= 1'b0;
            emit_byte <= 2'd0;
            emit_half <= 1'b0;
        end else if (req_d1) begin
            emit_on <= 1'b1;
            emit_byte <= 2'd0;
            emit_half <= req_half_d1;
        end else if (emit_on) begin
            emit_on <= (emit_byte != 2'd3);
            emit_byte <= emit_byte + 2'd1;
        end
    end

    // decision port, padding skipped
    assign decision = word[8 * emit_byte +: 8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_beam <= 3'd0;
            dec_bit <= 1'b0;
            dec_llr <= 6'd0;
        end else begin
            dec_valid <= emit_on & ~decision[7];
            if (emit_on & ~decision[7]) begin
                dec_beam <= {emit_half, emit_byte};
                dec_bit <= decision[6];
                dec_llr <= decision[5:0];
            end
        end
    end

    assign idle = ~(reading | (pending != 4'd0) | req | req_d1 | emit_on | dec_valid);

endmodule
