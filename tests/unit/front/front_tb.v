`timescale 1ns/1ps

module front_tb #(
    parameter LANES = 3
);

    reg          clk;
    reg          rst_n;
    reg          smp_valid;
    reg  [2:0]   smp_beam;
    reg  [7:0]   smp_data;
    reg          ready;
    reg          drain_cmd;
    reg          clear_cmd;
    reg          seed_load;
    reg  [3:0]   eq_step;
    reg  [109:0] eq_seed;
    reg          ungated;

    wire         rot_valid;
    wire [63:0]  rot_data;
    wire [7:0]   rot_pad;
    wire         boundary;
    wire         rot_err;
    wire         drained;
    wire         draining;
    wire         in_flight;
    wire [31:0]  rot_count;
    wire         busy;
    wire         eq_valid;
    wire [2:0]   eq_beam;
    wire         eq_pad;
    wire [7:0]   eq_sample;
    wire         wb_we;
    wire [7:0]   wb_addr;
    wire [31:0]  wb_data;
    wire [31:0]  wb_mask;
    wire         gclk;
    wire         eq_clk;
    wire         pipe_idle;

    reg  [15:0]  stim [0:199999];
    reg  [9:0]   seeds [0:10];
    integer      cycles;
    integer      tail;
    integer      n;
    integer      b;
    integer      s;
    integer      errors;
    integer      rot_file;
    integer      eq_file;
    integer      end_file;
    integer      since_eq;
    integer      pend_shifts;
    integer      direct_shifts;
    integer      seed_writes;
    integer      reset_at;
    integer      part;
    integer      time_of [0:7];
    integer      expected_beam;
    reg  [7:0]   expected_addr;
    reg  [31:0]  expected_mask;
    reg  [14:0]  entry;
    reg          last_we;
    reg  [7:0]   last_addr;
    reg  [31:0]  last_mask;
    reg  [31:0]  last_data;
    reg  [1023:0] out_dir;
    reg  [1023:0] stim_file;
    reg  [1023:0] seed_file;
    reg  [175:0] coefs;

    og2deq_intake #(
        .LANES (LANES)
    ) u_intake (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (smp_valid),
        .smp_beam  (smp_beam),
        .smp_data  (smp_data),
        .ready     (ready),
        .drain_cmd (drain_cmd),
        .clear_cmd (clear_cmd),
        .pipe_idle (pipe_idle),
        .rot_valid (rot_valid),
        .rot_data  (rot_data),
        .rot_pad   (rot_pad),
        .boundary  (boundary),
        .rot_err   (rot_err),
        .drained   (drained),
        .draining  (draining),
        .in_flight (in_flight),
        .rot_count (rot_count)
    );

    og2deq_clock_gate u_cg_eq (
        .clk         (clk),
        .enable      (rot_valid | busy | seed_load),
        .test_enable (ungated),
        .gclk        (gclk)
    );

    assign eq_clk = gclk;

    og2deq_equalizer u_eq (
        .clk       (eq_clk),
        .rst_n     (rst_n),
        .rot_valid (rot_valid),
        .rot_data  (rot_data),
        .rot_pad   (rot_pad),
        .eq_step   (eq_step),
        .eq_seed   (eq_seed),
        .seed_load (seed_load),
        .busy      (busy),
        .eq_valid  (eq_valid),
        .eq_beam   (eq_beam),
        .eq_pad    (eq_pad),
        .eq_sample (eq_sample),
        .wb_we     (wb_we),
        .wb_addr   (wb_addr),
        .wb_data   (wb_data),
        .wb_mask   (wb_mask)
    );

    // the detector is taken as busy for a while after each symbol
    assign pipe_idle = (since_eq > 200);

    initial begin
        clk = 1'b0;
        forever #3.7 clk = ~clk;
    end

    always @(posedge clk) begin
        if (eq_valid) begin
            since_eq <= 0;
        end else if (since_eq < 1000000) begin
            since_eq <= since_eq + 1;
        end
    end

    // coverage of the entry paths
    always @(posedge eq_clk) begin
        if (rst_n & u_eq.shift & u_eq.pend_valid) begin
            pend_shifts <= pend_shifts + 1;
        end
        if (rst_n & u_eq.shift & ~u_eq.pend_valid) begin
            direct_shifts <= direct_shifts + 1;
        end
        if (rst_n & u_eq.seeding) begin
            seed_writes <= seed_writes + 1;
        end
    end

    // window buffer port against each symbol event
    always @(posedge clk) begin
        if (rst_n & eq_valid) begin
            expected_beam = (expected_beam + 1) % 8;
            if (eq_beam != expected_beam) begin
                $display("ERROR beam order: got %0d expected %0d", eq_beam, expected_beam);
                errors = errors + 1;
            end
            expected_addr = {eq_beam, time_of[eq_beam][5:4], time_of[eq_beam][3:1]};
            expected_mask = time_of[eq_beam][0] ? 32'hffff0000 : 32'h0000ffff;
            entry = {eq_pad, 6'd0, eq_sample};
            if (!last_we || last_addr != expected_addr || last_mask != expected_mask
                || (last_data & last_mask) != ({2{1'b0, entry}} & expected_mask)) begin
                $display("ERROR window buffer write for beam %0d time %0d: we %0d addr %h mask %h data %h",
                         eq_beam, time_of[eq_beam], last_we, last_addr, last_mask, last_data);
                errors = errors + 1;
            end
            $fwrite(eq_file, "%0d %0d %0d %0d\n", eq_beam, time_of[eq_beam], eq_pad, $signed(eq_sample));
            time_of[eq_beam] = time_of[eq_beam] + 1;
        end
        last_we <= wb_we;
        last_addr <= wb_addr;
        last_mask <= wb_mask;
        last_data <= wb_data;
        if (rst_n & rot_valid) begin
            $fwrite(rot_file, "%016h %02h\n", rot_data, rot_pad);
        end
    end

    initial begin
        errors = 0;
        since_eq = 1000000;
        pend_shifts = 0;
        direct_shifts = 0;
        seed_writes = 0;
        expected_beam = 7;
        for (b = 0; b < 8; b = b + 1) begin
            time_of[b] = 0;
        end
        if (!$value$plusargs("stim=%s", stim_file)) begin
            $display("ERROR no +stim");
            $finish;
        end
        if (!$value$plusargs("seeds=%s", seed_file)) begin
            $display("ERROR no +seeds");
            $finish;
        end
        if (!$value$plusargs("out=%s", out_dir)) begin
            $display("ERROR no +out");
            $finish;
        end
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 0;
        end
        if (!$value$plusargs("tail=%d", tail)) begin
            tail = 2000;
        end
        if (!$value$plusargs("eq_step=%d", eq_step)) begin
            eq_step = 4'd1;
        end
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = -1;
        end
        ungated = $test$plusargs("ungated");
        $readmemh(stim_file, stim);
        $readmemh(seed_file, seeds);
        for (n = 0; n < 11; n = n + 1) begin
            eq_seed[10 * n +: 10] = seeds[n];
        end
        rot_file = $fopen({out_dir, "/rtl_rot.txt"}, "w");
        eq_file = $fopen({out_dir, "/rtl_eq.txt"}, "w");
        end_file = $fopen({out_dir, "/rtl_end.txt"}, "w");

        rst_n = 1'b0;
        smp_valid = 1'b0;
        smp_beam = 3'd0;
        smp_data = 8'd0;
        ready = 1'b0;
        drain_cmd = 1'b0;
        clear_cmd = 1'b0;
        seed_load = 1'b0;
        repeat (8) @(posedge clk);

        // with +reset_at the stimulus is cut by a reset and then run again whole
        for (part = (reset_at >= 0) ? 0 : 1; part < 2; part = part + 1) begin
            #1 rst_n = 1'b1;
            for (b = 0; b < 8; b = b + 1) begin
                time_of[b] = 0;
            end
            expected_beam = 7;

            // samples before ready are dropped without an error
            for (n = 0; n < 12; n = n + 1) begin
                @(posedge clk);
                #1;
                smp_valid = 1'b1;
                smp_beam = n[2:0] + 3'd3;
                smp_data = n[7:0];
            end
            @(posedge clk);
            #1 seed_load = 1'b1;
            @(posedge clk);
            #1 seed_load = 1'b0;
            ready = 1'b1;
            smp_valid = 1'b0;
            repeat (4) @(posedge clk);
            if (rot_err || rot_count != 0) begin
                $display("ERROR samples before ready were taken");
                errors = errors + 1;
            end

            // stimulus, with the drain command aligned to the intake's second stage
            for (n = 0; n < cycles + tail && (part == 1 || n < reset_at); n = n + 1) begin
                @(posedge clk);
                #1;
                if (n < cycles) begin
                    smp_valid = stim[n][11];
                    smp_beam = stim[n][10:8];
                    smp_data = stim[n][7:0];
                end else begin
                    smp_valid = 1'b0;
                end
                drain_cmd = (n > 0 && n <= cycles) ? stim[n - 1][12] : 1'b0;
                clear_cmd = (n > 0 && n <= cycles) ? stim[n - 1][13] : 1'b0;
            end
            if (part == 0) begin
                rst_n = 1'b0;
                ready = 1'b0;
                drain_cmd = 1'b0;
                clear_cmd = 1'b0;
                $fwrite(rot_file, "reset\n");
                $fwrite(eq_file, "reset\n");
                repeat (8) @(posedge clk);
                if (rot_valid || eq_valid || wb_we || busy || rot_count != 0 || rot_err || draining) begin
                    $display("ERROR front not cleared by reset");
                    errors = errors + 1;
                end
            end
        end
        repeat (40) @(posedge clk);

        // final coefficients, slot s holds beam head + s
        for (s = 0; s < 8; s = s + 1) begin
            coefs = u_eq.u_ring.slot[s];
            $fwrite(end_file, "coef %0d", (u_eq.u_ring.head + s) % 8);
            for (n = 0; n < 11; n = n + 1) begin
                $fwrite(end_file, " %0d", $signed(coefs[16 * n +: 16]));
            end
            $fwrite(end_file, "\n");
        end
        $fwrite(end_file, "status %0d %0d %0d %0d %0d %0d %0d\n", rot_err, drained, draining, in_flight, rot_count,
                boundary, busy);
        $fwrite(end_file, "cover %0d %0d %0d\n", pend_shifts, direct_shifts, seed_writes);
        $fclose(rot_file);
        $fclose(eq_file);
        $fclose(end_file);
        if (errors == 0) begin
            $display("FRONT TB DONE");
        end else begin
            $display("FRONT TB FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
