module og2deq_canceller_lms (
    input             clk,
    input             rst_n,
    input      [3:0]  ic_step,
    input      [47:0] ic_seed,
    input             seed_pending,
    input             tap_load,
    input      [2:0]  tap_beam,
    input             tap_copy,
    output reg [71:0] taps_forward,
    output reg [71:0] taps_acquisition,
    input             in_valid,
    input      [3:0]  in_index,
    input             in_bit,
    input             in_pad,
    input      [7:0]  in_z,
    input      [3:0]  in_signs,
    input      [2:0]  beam,
    input             first,
    input      [3:0]  edge_first,
    input      [3:0]  edge_last
);

    // 12-bit taps of beam b in [72b+71:72b], in seed order, with the taps
    // toward beam -1 and beam 8 held at zero
    reg  [575:0] taps;
    reg  [47:0]  history;
    reg  [2:0]   job_beam;
    reg          job_first;
    reg  [3:0]   job_edge_first;
    reg  [3:0]   job_edge_last;
    reg  [5:0]   job_history;
    reg  [13:0]  stream [0:2];
    reg  [3:0]   stream_signs;
    wire         run;
    wire [3:0]   count;
    wire         trigger;
    wire [71:0]  seeded;

    // update step, decision stream entries {bit, pad, z, signs}
    wire [13:0]  entry_new;
    wire [1:0]   decided [0:3];
    wire [1:0]   decided_r3;
    wire [1:0]   decided_r2;
    wire [1:0]   decided_r1;
    wire [2:0]   level;
    wire signed [8:0] error;
    wire [1:0]   error_sign;
    wire [3:0]   sign_after;
    wire [3:0]   sign_now;
    wire [3:0]   sign_before;
    wire         skip;
    wire [11:0]  direction;
    reg          update;
    reg  [2:0]   update_beam;
    reg  [11:0]  update_direction;
    wire [71:0]  current;
    wire [71:0]  adapted;

    assign trigger = in_valid & (in_index == 4'd2);

    og2deq_slot_timer u_timer (
        .clk     (clk),
        .rst_n   (rst_n),
        .trigger (trigger),
        .run     (run),
        .count   (count)
    );

    // job copy and the previous window's last three decisions of the beam
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_beam <= 3'd0;
            job_first <= 1'b0;
            job_edge_first <= 4'd0;
            job_edge_last <= 4'd0;
            job_history <= 6'd0;
        end else if (trigger) begin
            job_beam <= beam;
            job_first <= first;
            job_edge_first <= edge_first;
            job_edge_last <= edge_last;
            job_history <= history[6*beam +: 6];
        end
    end

    // decision stream, shifted every cycle
    assign entry_new = {in_bit, in_pad, in_z, in_signs};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream[0] <= 14'd0;
            stream[1] <= 14'd0;
            stream[2] <= 14'd0;
            stream_signs <= 4'd0;
        end else begin
            stream[0] <= entry_new;
            stream[1] <= stream[0];
            stream[2] <= stream[1];
            stream_signs <= stream[2][3:0];
        end
    end

    // Update r = count needs decisions r to r + 3. From r = 13 on, the later
    // ones are the previous window's, kept as {r0, r1, r2} of {bit, pad}.
    assign decided[0] = stream[2][13:12];
    assign decided_r1 = (count == 4'd15) ? job_history[5:4] : stream[1][13:12];
    assign decided_r2 = (count == 4'd14) ? job_history[5:4] : (count == 4'd15) ? job_history[3:2] : stream[0][13:12];
    assign decided_r3 = (count == 4'd13) ? job_history[5:4] : (count == 4'd14) ? job_history[3:2]
                      : (count == 4'd15) ? job_history[1:0] : entry_new[13:12];
    assign decided[1] = decided_r1;
    assign decided[2] = decided_r2;
    assign decided[3] = decided_r3;

    assign level = {2'd0, decided[0][1]} + {1'b0, decided[1][1], 1'b0} + {1'b0, decided[2][1], 1'b0} + {2'd0, decided[3][1]};
    assign error = $signed({stream[2][11], stream[2][11:4]}) - $signed(9'sd32 * $signed({1'b0, level}) - 9'sd96);
    assign error_sign = {error[8], |error};

    // soft-symbol signs at k + 1, k and k - 1, lower neighbor in [1:0]
    assign sign_after = (count == 4'd0) ? job_edge_last : stream_signs;
    assign sign_now = stream[2][3:0];
    assign sign_before = (count == 4'd15) ? job_edge_first : stream[1][3:0];

    assign skip = (job_first & (count >= 4'd13)) | decided[0][0] | decided[1][0] | decided[2][0] | decided[3][0];

    function [1:0] times;
        input [1:0] a;
        input [1:0] b;
        begin
            times = {(a[1] ^ b[1]) & a[0] & b[0], a[0] & b[0]};
        end
    endfunction

    // taps in seed order: lower k-1, k, k+1, upper k-1, k, k+1
    assign direction = {times(error_sign, sign_after[3:2]), times(error_sign, sign_now[3:2]),
                        times(error_sign, sign_before[3:2]), times(error_sign, sign_after[1:0]),
                        times(error_sign, sign_now[1:0]), times(error_sign, sign_before[1:0])};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update <= 1'b0;
            update_beam <= 3'd0;
            update_direction <= 12'd0;
        end else begin
            update <= run & ~skip;
            update_beam <= job_beam;
            update_direction <= direction;
        end
    end

    // tap write, sat_12(tap + ic_step * direction)
    assign current = taps[72*update_beam +: 72];

    genvar t;
    genvar b;
    generate
        for (t = 0; t < 6; t = t + 1) begin : g_adapt
            wire signed [4:0] delta;
            wire signed [12:0] sum;

            // a seed is loaded as seed << 4
            assign seeded[12*t +: 12] = {ic_seed[8*t +: 8], 4'd0};

            assign delta = update_direction[2*t+1] ? -$signed({1'b0, ic_step}) :
                           update_direction[2*t] ? $signed({1'b0, ic_step}) : 5'sd0;
            assign sum = $signed({current[12*t+11], current[12*t +: 12]}) + delta;
            assign adapted[12*t +: 12] = (sum > 13'sd2047) ? 12'h7FF : (sum < -13'sd2048) ? 12'h800 : sum[11:0];
        end

        for (b = 0; b < 8; b = b + 1) begin : g_beam
            localparam integer LOWER = (b == 0) ? 0 : 1;
            localparam integer UPPER = (b == 7) ? 0 : 1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    taps[72*b +: 72] <= 72'd0;
                end else if (seed_pending) begin
                    taps[72*b +: 72] <= {seeded[71:36] & {36{UPPER[0]}}, seeded[35:0] & {36{LOWER[0]}}};
                end else if (update & (update_beam == b)) begin
                    taps[72*b +: 72] <= {adapted[71:36] & {36{UPPER[0]}}, adapted[35:0] & {36{LOWER[0]}}};
                end
            end
        end
    endgenerate

    // history of the first three decisions of each window, at update r = 0,
    // one register slice a beam
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_history
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    history[6*b +: 6] <= 6'd0;
                end else if (run & (count == 4'd0) & (job_beam == b)) begin
                    history[6*b +: 6] <= {stream[2][13:12], stream[1][13:12], stream[0][13:12]};
                end
            end
        end
    endgenerate

    // taps of the next forward and acquisition windows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taps_forward <= 72'd0;
            taps_acquisition <= 72'd0;
        end else begin
            if (tap_load) begin
                taps_forward <= taps[72*tap_beam +: 72];
            end
            if (tap_copy) begin
                taps_acquisition <= taps_forward;
            end
        end
    end

endmodule
