`timescale 1ns/1ps

module lane_tb;

    parameter FIRST = 1;
    parameter LAST = 0;

    localparam integer MAX_LINES = 200000;
    localparam integer MAX_JOBS = 1024;

    reg          clk;
    reg          rst_n;
    reg          phase;
    reg  [3:0]   ic_step;
    reg  [2:0]   apr_weight;
    reg  [47:0]  ic_seed;
    reg          seed_load;
    reg          eq_valid;
    reg          up_job_done;
    reg          wb_we;
    reg  [7:0]   wb_addr;
    reg  [31:0]  wb_data;
    reg  [31:0]  wb_mask;
    reg          ss_we;
    reg  [7:0]   ss_addr;
    reg  [31:0]  ss_data;

    wire         ssr_a_re;
    wire [7:0]   ssr_a_addr;
    wire [31:0]  ssr_a_rdata;
    wire         ssr_b_re;
    wire [7:0]   ssr_b_addr;
    wire [31:0]  ssr_b_rdata;
    wire         ssw_we;
    wire [7:0]   ssw_addr;
    wire [31:0]  ssw_data;
    wire         nwb_we;
    wire [7:0]   nwb_addr;
    wire [31:0]  nwb_data;
    wire [31:0]  nwb_mask;
    wire         rob_we;
    wire [7:0]   rob_addr;
    wire [31:0]  rob_data;
    wire [31:0]  rob_mask;
    wire         gclk;
    wire         active;
    wire         job_done;
    wire         idle;

    reg  [67:0]  upstream [0:MAX_LINES-1];
    reg  [25:0]  expected [0:16*MAX_JOBS-1];
    reg  [71:0]  taps_after [0:MAX_JOBS-1];
    reg  [63:0]  config_words [0:4];
    string       dir;
    integer      lines;
    integer      jobs;
    integer      line;
    integer      errors;
    integer      outputs;
    integer      nwb_count;
    integer      ssw_count;
    integer      rob_count;
    integer      done_count;
    integer      tap_checks;
    integer      cycle;
    integer      tap_wait [0:MAX_JOBS-1];
    integer      start_cycle [0:MAX_JOBS-1];
    integer      starts;
    integer      closed;
    integer      back_to_back;
    integer      shortest;
    integer      latency;
    reg  [67:0]  now;

    og2deq_lane #(
        .FIRST (FIRST),
        .LAST  (LAST)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .phase       (phase),
        .ic_step     (ic_step),
        .apr_weight  (apr_weight),
        .ic_seed     (ic_seed),
        .seed_load   (seed_load),
        .eq_valid    (eq_valid),
        .eq_beam     (3'd0),
        .up_job_done (up_job_done),
        .wb_clk      (clk),
        .wb_we       (wb_we),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .wb_mask     (wb_mask),
        .ssr_a_re    (ssr_a_re),
        .ssr_a_addr  (ssr_a_addr),
        .ssr_a_rdata (ssr_a_rdata),
        .ssr_b_re    (ssr_b_re),
        .ssr_b_addr  (ssr_b_addr),
        .ssr_b_rdata (ssr_b_rdata),
        .ssw_we      (ssw_we),
        .ssw_addr    (ssw_addr),
        .ssw_data    (ssw_data),
        .nwb_we      (nwb_we),
        .nwb_addr    (nwb_addr),
        .nwb_data    (nwb_data),
        .nwb_mask    (nwb_mask),
        .rob_we      (rob_we),
        .rob_addr    (rob_addr),
        .rob_data    (rob_data),
        .rob_mask    (rob_mask),
        .gclk        (gclk),
        .active      (active),
        .job_done    (job_done),
        .idle        (idle)
    );

    // soft-symbol store of the previous pass, written here on port B
    og2deq_sram u_store (
        .clk_a     (clk),
        .a_men     (ssr_a_re),
        .a_wen     (1'b0),
        .a_ren     (ssr_a_re),
        .a_addr    (ssr_a_addr),
        .a_din     (32'd0),
        .a_bm      (32'd0),
        .a_dout    (ssr_a_rdata),
        .clk_b     (clk),
        .b_men     (ssr_b_re | ss_we),
        .b_wen     (ss_we),
        .b_ren     (ssr_b_re),
        .b_addr    (ss_we ? ss_addr : ssr_b_addr),
        .b_din     (ss_data),
        .b_bm      (32'hFFFFFFFF),
        .b_dout    (ssr_b_rdata),
        .scan_mode (1'b0)
    );

    initial clk = 1'b0;
    always #3.5 clk = ~clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    task fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %s", cycle, text);
            end
        end
    endtask

    // expected decisions of job n, output r
    function [25:0] wanted(input integer n, input integer r);
        wanted = expected[16*n + r];
    endfunction

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR no +dir");
            $finish;
        end
        $readmemh({dir, "/config.hex"}, config_words);
        $readmemh({dir, "/upstream.hex"}, upstream);
        $readmemh({dir, "/expected.hex"}, expected);
        $readmemh({dir, "/taps.hex"}, taps_after);
        ic_step = config_words[0][3:0];
        apr_weight = config_words[1][2:0];
        ic_seed = config_words[2][47:0];
        jobs = config_words[3];
        lines = config_words[4];
        errors = 0;
        outputs = 0;
        nwb_count = 0;
        ssw_count = 0;
        rob_count = 0;
        done_count = 0;
        tap_checks = 0;
        cycle = 0;
        starts = 0;
        closed = 0;
        back_to_back = 0;
        shortest = 1000000;
        latency = 0;
        rst_n = 1'b0;
        seed_load = 1'b0;
        eq_valid = 1'b0;
        up_job_done = 1'b0;
        wb_we = 1'b0;
        wb_addr = 8'd0;
        wb_data = 32'd0;
        wb_mask = 32'd0;
        ss_we = 1'b0;
        ss_addr = 8'd0;
        ss_data = 32'd0;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #1 seed_load = 1'b1;
        @(posedge clk);
        #1 seed_load = 1'b0;
        repeat (10) @(posedge clk);
        while (phase != 1'b1) @(posedge clk);

        // one upstream line a cycle, line 0 in a cycle with phase 0
        for (line = 0; line < lines; line = line + 1) begin
            #1;
            now = upstream[line];
            wb_we = now[25];
            wb_addr = now[23:16];
            wb_data = {2{now[15:0]}};
            wb_mask = now[24] ? 32'hFFFF0000 : 32'h0000FFFF;
            eq_valid = FIRST ? now[26] : 1'b0;
            up_job_done = FIRST ? 1'b0 : now[26];
            ss_we = now[27];
            ss_addr = now[35:28];
            ss_data = now[67:36];
            if (ss_we & phase) begin
                fail("testbench store write on phase 1");
            end
            @(posedge clk);
        end
        #1;
        wb_we = 1'b0;
        eq_valid = 1'b0;
        up_job_done = 1'b0;
        ss_we = 1'b0;

        // wait for the lane to finish and close its gate
        repeat (400) @(posedge clk);
        if (done_count != jobs) begin
            fail($sformatf("%0d jobs done, %0d expected", done_count, jobs));
        end
        if (outputs != 16 * jobs) begin
            fail($sformatf("%0d outputs, %0d expected", outputs, 16 * jobs));
        end
        if (!LAST && nwb_count != 16 * jobs) begin
            fail($sformatf("%0d window-buffer writes, %0d expected", nwb_count, 16 * jobs));
        end
        if (!LAST && ssw_count != 2 * jobs) begin
            fail($sformatf("%0d soft-store writes, %0d expected", ssw_count, 2 * jobs));
        end
        if (LAST && rob_count != 16 * jobs) begin
            fail($sformatf("%0d reorder writes, %0d expected", rob_count, 16 * jobs));
        end
        if (!FIRST && tap_checks != jobs) begin
            fail($sformatf("%0d tap checks, %0d expected", tap_checks, jobs));
        end
        if (!idle || active) begin
            fail("lane not idle at the end");
        end
        $display("jobs %0d outputs %0d tap checks %0d errors %0d", done_count, outputs, tap_checks, errors);
        $display("starts %0d back-to-back %0d shortest spacing %0d longest start-to-done %0d closed-gate cycles %0d",
                 starts, back_to_back, shortest, latency, closed);
        if (errors == 0) begin
            $display("LANE TB PASS");
        end else begin
            $display("LANE TB FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(7.0 * (MAX_LINES + 5000));
        $display("ERROR watchdog");
        $display("LANE TB FAIL");
        $finish;
    end

    integer      n;
    integer      r;
    reg  [25:0]  want;
    reg  [15:0]  entry;
    reg  [31:0]  word;
    reg  [5:0]   decision_llr;
    integer      k;
    integer      b;
    integer      j;
    integer      i;

    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
        end
    end

    // outputs of the LLR unit, in job order
    always @(posedge clk) begin
        if (rst_n && dut.u_llr.out_valid) begin
            n = outputs / 16;
            r = outputs % 16;
            want = wanted(n, r);
            if (dut.u_llr.out_index != r) begin
                fail($sformatf("job %0d output %0d has index %0d", n, r, dut.u_llr.out_index));
            end
            if ({dut.u_llr.out_pad, dut.u_llr.bit_out, dut.u_llr.soft_value, dut.u_llr.ext, dut.u_llr.app} !== want[17:0]) begin
                fail($sformatf("job %0d (b %0d j %0d) r %0d: pad bit soft ext app %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
                               n, n % 8, n / 8, r, dut.u_llr.out_pad, dut.u_llr.bit_out,
                               $signed(dut.u_llr.soft_value), $signed(dut.u_llr.ext), $signed(dut.u_llr.app),
                               want[17], want[16], $signed(want[15:12]), $signed(want[11:6]), $signed(want[5:0])));
            end
            outputs <= outputs + 1;
        end
    end

    // next lane's window buffer
    always @(posedge clk) begin
        if (rst_n && nwb_we) begin
            n = nwb_count / 16;
            r = nwb_count % 16;
            want = wanted(n, r);
            b = n % 8;
            j = n / 8;
            k = 16 * j + 15 - r;
            entry = {1'b0, want[17], want[11:6], want[25:18]};
            if (nwb_addr != {b[2:0], j[1:0], k[3:1]} || nwb_mask != ((k % 2) ? 32'hFFFF0000 : 32'h0000FFFF) ||
                (nwb_data & nwb_mask) != ({2{entry}} & nwb_mask)) begin
                fail($sformatf("window write %0d: addr %h mask %h data %h, expected addr %h entry %h",
                               nwb_count, nwb_addr, nwb_mask, nwb_data, {b[2:0], j[1:0], k[3:1]}, entry));
            end
            nwb_count <= nwb_count + 1;
        end
    end

    // soft-symbol store of this pass, only on phase 0
    always @(posedge clk) begin
        if (rst_n && ssw_we) begin
            n = ssw_count / 2;
            b = n % 8;
            j = n / 8;
            word = 32'd0;
            for (i = 0; i < 8; i = i + 1) begin
                // first word holds times 16j+8 to 16j+15, outputs 7 down to 0
                r = (ssw_count % 2 == 0) ? 7 - i : 15 - i;
                want = wanted(n, r);
                word[4*i +: 4] = want[15:12];
            end
            if (phase != 1'b0) begin
                fail("soft-store write on phase 1");
            end
            if (ssw_addr != {b[2:0], 5'((2 * j + ((ssw_count % 2 == 0) ? 1 : 0)) % 32)} || ssw_data != word) begin
                fail($sformatf("soft write %0d: addr %h data %h, expected data %h", ssw_count, ssw_addr, ssw_data, word));
            end
            ssw_count <= ssw_count + 1;
        end
    end

    // reorder buffer of the final lane
    always @(posedge clk) begin
        if (rst_n && rob_we) begin
            n = rob_count / 16;
            r = rob_count % 16;
            want = wanted(n, r);
            b = n % 8;
            j = n / 8;
            k = 16 * j + 15 - r;

            // decision LLR saturates at -31
            decision_llr = (want[5:0] == 6'h20) ? 6'h21 : want[5:0];
            if (rob_addr != {j[2:0], k[3:0], b[2]} || rob_mask != (32'hFF << (8 * (b % 4))) ||
                (rob_data & rob_mask) != ({4{want[17], want[16], decision_llr}} & rob_mask)) begin
                fail($sformatf("reorder write %0d: addr %h mask %h data %h", rob_count, rob_addr, rob_mask, rob_data));
            end
            rob_count <= rob_count + 1;
        end
    end

    // job order and final taps
    // Jobs finish in order. The taps of a job's beam are final a few cycles
    // later and stay untouched until the next job of that beam.
    always @(posedge clk) begin
        if (rst_n && job_done) begin
            if (done_count >= jobs) begin
                fail("job done beyond the expected jobs");
            end
            tap_wait[done_count] = cycle + 4;
            done_count <= done_count + 1;
        end
    end

    generate
        if (!FIRST) begin : g_taps
            always @(posedge clk) begin
                if (rst_n && tap_checks < done_count && cycle == tap_wait[tap_checks]) begin
                    b = tap_checks % 8;
                    if (dut.g_taps.u_lms.taps[72*b +: 72] != taps_after[tap_checks]) begin
                        fail($sformatf("taps after job %0d (beam %0d): %h, expected %h", tap_checks, b,
                                       dut.g_taps.u_lms.taps[72*b +: 72], taps_after[tap_checks]));
                    end
                    tap_checks <= tap_checks + 1;
                end
            end
        end
    endgenerate

    // schedule figures
    always @(posedge clk) begin
        if (rst_n && dut.job_start) begin
            start_cycle[starts] = cycle;
            if (starts > 0) begin
                if (cycle - start_cycle[starts-1] < 16) begin
                    fail("jobs started less than 16 cycles apart");
                end
                if (cycle - start_cycle[starts-1] == 16) begin
                    back_to_back = back_to_back + 1;
                end
                if (cycle - start_cycle[starts-1] < shortest) begin
                    shortest = cycle - start_cycle[starts-1];
                end
            end
            starts = starts + 1;
        end
        // lane 1 starts in either phase, so its soft-store write may wait a cycle
        if (rst_n && job_done) begin
            if (latency == 0 || cycle - start_cycle[done_count] > latency) begin
                latency = cycle - start_cycle[done_count];
            end
            if (cycle - start_cycle[done_count] < latency - (FIRST ? 1 : 0) ||
                cycle - start_cycle[done_count] > latency) begin
                fail($sformatf("job %0d took %0d cycles from start to done", done_count, cycle - start_cycle[done_count]));
            end
        end
        if (rst_n && !active && line > 0 && line < lines) begin
            closed = closed + 1;
        end
    end

    // port rules
    // The unknown-value check counts only in a four-state simulator.
    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({job_done, idle, active, nwb_we, ssw_we, rob_we, ssr_a_re, ssr_b_re, gclk})) begin
                fail("control output unknown");
            end
            if ((nwb_we && $isunknown({nwb_addr, nwb_mask})) || (ssw_we && $isunknown(ssw_addr)) ||
                (rob_we && $isunknown({rob_addr, rob_mask})) || (ssr_a_re && $isunknown(ssr_a_addr)) ||
                (ssr_b_re && $isunknown(ssr_b_addr))) begin
                fail("address unknown");
            end
            if (ssr_b_re && phase != 1'b1) begin
                fail("soft-store port B read on phase 0");
            end
            if (ssr_b_re && ss_we) begin
                fail("soft-store port B read and write in one cycle");
            end
            if (ssr_a_re && ss_we && ssr_a_addr == ss_addr) begin
                fail("soft-store address read while written");
            end
            if (dut.wb_rd_en && wb_we && dut.wb_rd_addr == wb_addr) begin
                fail("window-buffer address read while written");
            end
            if (dut.fm_re && dut.fm_we && dut.fm_raddr == dut.fm_addr) begin
                fail("forward-metric address read while written");
            end
            if ((dut.wb_rd_en || dut.fm_re || dut.fm_we || ssr_a_re || ssr_b_re || nwb_we || ssw_we || rob_we) && !active) begin
                fail("memory access with the lane gate closed");
            end
        end
    end

endmodule
