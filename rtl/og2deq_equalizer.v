module og2deq_equalizer (
    input              clk,
    input              rst_n,
    input              rot_valid,
    input      [63:0]  rot_data,
    input      [7:0]   rot_pad,
    input      [3:0]   eq_step,
    input      [109:0] eq_seed,
    input              seed_load,
    output             busy,
    output reg         eq_valid,
    output reg [2:0]   eq_beam,
    output reg         eq_pad,
    output reg [7:0]   eq_sample,
    output reg         wb_we,
    output reg [7:0]   wb_addr,
    output     [31:0]  wb_data,
    output     [31:0]  wb_mask
);

    // The ring turns on every clock edge, and every stage is placed by its
    // head, the beam whose set is in slot 0. Beam b is selected with the head
    // at b - 1, meets its set at b, is written to the window buffer at b + 2
    // and updated at b + 3. A rotation therefore enters the delay line only at
    // the end of a cycle with the head at 6, the rest position.
    localparam [2:0] REST = 3'd6;

    wire [2:0]   head;
    wire [175:0] head_coefs;
    wire [109:0] fir_coefs;
    wire [175:0] update_coefs;
    wire [175:0] write_coefs;
    wire [175:0] updated_coefs;
    wire [175:0] seed_coefs;
    wire signed [20:0] acc;
    wire [7:0]   sample;
    wire         err_neg;
    wire         err_zero;

    reg          pend_valid;
    reg  [63:0]  pend_data;
    reg  [7:0]   pend_pad;
    reg  [3:0]   pend_step;
    reg  [63:0]  line_data [0:6];
    reg  [7:0]   line_pad  [0:6];
    reg  [3:0]   frame_step;
    reg  [5:0]   frame_time;
    reg          select_valid;

    reg          valid_s1;
    reg  [87:0]  samples_s1;
    reg          pad_s1;
    reg          skip_s1;
    reg          valid_s2;
    reg          pad_s2;
    reg          skip_s2;
    reg  [10:0]  neg_s2;
    reg  [10:0]  zero_s2;
    reg          valid_s3;
    reg          pad_s3;
    reg          skip_s3;
    reg  [10:0]  neg_s3;
    reg  [10:0]  zero_s3;
    reg  [5:0]   write_time;
    reg  [7:0]   sample_s4;
    reg          pad_s4;
    reg          half_s4;
    reg          skip_s4;
    reg  [10:0]  neg_s4;
    reg  [10:0]  zero_s4;
    reg          err_neg_s4;
    reg          err_zero_s4;
    reg  [3:0]   update_step;
    reg  [2:0]   seed_left;

    wire         shift;
    wire [63:0]  enter_data;
    wire [7:0]   enter_pad;
    wire [3:0]   enter_step;
    wire [2:0]   beam;
    wire [2:0]   lower;
    wire [2:0]   upper;
    wire         has_lower;
    wire         has_upper;
    wire [87:0]  operands;
    wire [10:0]  operand_pads;
    wire [10:0]  operand_neg;
    wire [10:0]  operand_zero;
    wire         seeding;
    wire [2:0]   seed_beam;
    integer      i;
    genvar       t;

    // rotation entry
    assign shift = (head == REST) & (pend_valid | rot_valid);
    assign enter_data = pend_valid ? pend_data : rot_data;
    assign enter_pad = pend_valid ? pend_pad : rot_pad;
    assign enter_step = pend_valid ? pend_step : eq_step;

    // a rotation that arrives off the rest position waits here, at most 7 cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
            pend_data <= 64'd0;
            pend_pad <= 8'd0;
            pend_step <= 4'd0;
        end else begin
            if (rot_valid & (pend_valid | head != REST)) begin
                pend_data <= rot_data;
                pend_pad <= rot_pad;
                pend_step <= eq_step;
            end
            if (shift) begin
                pend_valid <= pend_valid & rot_valid;
            end else if (rot_valid) begin
                pend_valid <= 1'b1;
            end
        end
    end

    // delay line of seven rotations, newest in line 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 7; i = i + 1) begin
                line_data[i] <= 64'd0;
                line_pad[i] <= 8'd0;
            end
            frame_step <= 4'd0;
            // one below time 0, which the first rotation takes
            frame_time <= 6'h3f;
        end else if (shift) begin
            line_data[0] <= enter_data;
            line_pad[0] <= enter_pad;
            for (i = 1; i < 7; i = i + 1) begin
                line_data[i] <= line_data[i - 1];
                line_pad[i] <= line_pad[i - 1];
            end
            frame_step <= enter_step;
            frame_time <= frame_time + 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else if (head == REST) begin
            select_valid <= shift;
        end
    end

    // operand select for the beam whose set reaches slot 0 next
    assign beam = head + 3'd1;
    assign lower = head;
    assign upper = head + 3'd2;
    assign has_lower = (beam != 3'd0);
    assign has_upper = (beam != 3'd7);

    generate
        for (t = 0; t < 7; t = t + 1) begin : g_own
            assign operands[8 * t +: 8] = line_data[t][8 * beam +: 8];
            assign operand_pads[t] = line_pad[t][beam];
        end
    endgenerate

    assign operands[63:56] = has_lower ? line_data[3][8 * lower +: 8] : 8'd0;
    assign operands[71:64] = has_lower ? line_data[4][8 * lower +: 8] : 8'd0;
    assign operands[79:72] = has_upper ? line_data[3][8 * upper +: 8] : 8'd0;
    assign operands[87:80] = has_upper ? line_data[4][8 * upper +: 8] : 8'd0;
    assign operand_pads[7] = has_lower & line_pad[3][lower];
    assign operand_pads[8] = has_lower & line_pad[4][lower];
    assign operand_pads[9] = has_upper & line_pad[3][upper];
    assign operand_pads[10] = has_upper & line_pad[4][upper];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s1 <= 1'b0;
            samples_s1 <= 88'd0;
            pad_s1 <= 1'b0;
            skip_s1 <= 1'b0;
        end else begin
            valid_s1 <= select_valid;
            if (select_valid) begin
                samples_s1 <= operands;
                pad_s1 <= operand_pads[0];
                skip_s1 <= (frame_step == 4'd0) | (|operand_pads);
            end
        end
    end

    // products and sum, two stages, on the upper 10 bits of each coefficient
    generate
        for (t = 0; t < 11; t = t + 1) begin : g_upper
            assign fir_coefs[10 * t +: 10] = head_coefs[16 * t + 6 +: 10];
        end
    endgenerate

    og2deq_eq_fir u_fir (
        .clk     (clk),
        .rst_n   (rst_n),
        .samples (samples_s1),
        .coefs   (fir_coefs),
        .acc     (acc)
    );

    generate
        for (t = 0; t < 11; t = t + 1) begin : g_sign
            assign operand_neg[t] = samples_s1[8 * t + 7];
            assign operand_zero[t] = (samples_s1[8 * t +: 8] == 8'd0);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s2 <= 1'b0;
            pad_s2 <= 1'b0;
            skip_s2 <= 1'b0;
            neg_s2 <= 11'd0;
            zero_s2 <= 11'd0;
            valid_s3 <= 1'b0;
            pad_s3 <= 1'b0;
            skip_s3 <= 1'b0;
            neg_s3 <= 11'd0;
            zero_s3 <= 11'd0;
        end else begin
            valid_s2 <= valid_s1;
            pad_s2 <= pad_s1;
            skip_s2 <= skip_s1;
            neg_s2 <= operand_neg;
            zero_s2 <= operand_zero;
            valid_s3 <= valid_s2;
            pad_s3 <= pad_s2;
            skip_s3 <= skip_s2;
            neg_s3 <= neg_s2;
            zero_s3 <= zero_s2;
        end
    end

    // rounding, saturation and slicer
    og2deq_eq_slicer u_slicer (
        .acc      (acc),
        .sample   (sample),
        .err_neg  (err_neg),
        .err_zero (err_zero)
    );

    // beam 0 of a frame is in stage 3 with the head at 2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_time <= 6'd0;
        end else if (head == 3'd1) begin
            write_time <= frame_time;
        end
    end

    // window buffer write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_we <= 1'b0;
            wb_addr <= 8'd0;
            sample_s4 <= 8'd0;
            pad_s4 <= 1'b0;
            half_s4 <= 1'b0;
            skip_s4 <= 1'b0;
            neg_s4 <= 11'd0;
            zero_s4 <= 11'd0;
            err_neg_s4 <= 1'b0;
            err_zero_s4 <= 1'b0;
        end else begin
            wb_we <= valid_s3;
            if (valid_s3) begin
                wb_addr <= {head - 3'd2, write_time[5:4], write_time[3:1]};
                sample_s4 <= sample;
                pad_s4 <= pad_s3;
                half_s4 <= write_time[0];
                skip_s4 <= skip_s3;
                neg_s4 <= neg_s3;
                zero_s4 <= zero_s3;
                err_neg_s4 <= err_neg;
                err_zero_s4 <= err_zero;
            end
        end
    end

    assign wb_data = {1'b0, pad_s4, 6'd0, sample_s4, 1'b0, pad_s4, 6'd0, sample_s4};
    assign wb_mask = {{16{half_s4}}, {16{~half_s4}}};

    // symbol events, one cycle after the write so that the entry is in place
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_valid <= 1'b0;
            eq_beam <= 3'd0;
            eq_pad <= 1'b0;
            eq_sample <= 8'd0;
        end else begin
            eq_valid <= wb_we;
            if (wb_we) begin
                eq_beam <= wb_addr[7:5];
                eq_pad <= pad_s4;
                eq_sample <= sample_s4;
            end
        end
    end

    // beam 0 of a frame is in stage 4 with the head at 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_step <= 4'd0;
        end else if (head == 3'd2) begin
            update_step <= frame_step;
        end
    end

    og2deq_eq_lms u_lms (
        .coefs     (update_coefs),
        .sign_neg  (neg_s4),
        .sign_zero (zero_s4),
        .err_neg   (err_neg_s4),
        .err_zero  (err_zero_s4),
        .step      (update_step),
        .enable    (wb_we & ~skip_s4),
        .updated   (updated_coefs)
    );

    // seeds go in through the write slot, one beam a cycle for eight cycles
    assign seeding = seed_load | (seed_left != 3'd0);
    assign seed_beam = head + 3'd5;

    generate
        for (t = 0; t < 11; t = t + 1) begin : g_seed
            wire missing;

            if (t == 7 || t == 8) begin : g_lower
                assign missing = (seed_beam == 3'd0);
            end else if (t == 9 || t == 10) begin : g_upper
                assign missing = (seed_beam == 3'd7);
            end else begin : g_own
                assign missing = 1'b0;
            end
            assign seed_coefs[16 * t +: 16] = missing ? 16'd0 : {eq_seed[10 * t +: 10], 6'd0};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_left <= 3'd0;
        end else if (seed_load) begin
            seed_left <= 3'd7;
        end else if (seed_left != 3'd0) begin
            seed_left <= seed_left - 3'd1;
        end
    end

    assign write_coefs = seeding ? seed_coefs : updated_coefs;

    og2deq_eq_ring u_ring (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_coefs  (write_coefs),
        .head_coefs   (head_coefs),
        .update_coefs (update_coefs),
        .head         (head)
    );

    // the clock must run until the last event has cleared and the ring is at rest
    assign busy = pend_valid | select_valid | valid_s1 | valid_s2 | valid_s3 | wb_we | eq_valid | seeding
                  | (head != REST);

endmodule
