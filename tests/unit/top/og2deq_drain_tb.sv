`timescale 1ns/1ps

module og2deq_drain_tb #(
    parameter LANES = 3
);

    localparam integer READ_ROTATIONS = 40;
    localparam integer READ_DECISIONS = 8 * READ_ROTATIONS;
    localparam integer LAST_PADDING = 16 * ((READ_ROTATIONS - 1) / 16 + 2 * LANES) - 1;
    localparam integer PADDING_CYCLES = 8 * (LAST_PADDING - READ_ROTATIONS + 1);
    localparam [31:0]  PADDING = 32'hC;
    localparam [31:0]  ARMED = 32'hD;
    localparam [31:0]  BROKEN = 32'h9;
    localparam [31:0]  DONE = 32'h3;
    localparam [31:0]  CLEARED = 32'h2;

    reg         clk_rd = 1'b0;
    reg         clk_cfg = 1'b0;
    reg         rst_rd_n = 1'b0;
    reg         rst_cfg_n = 1'b0;
    reg         smp_valid = 1'b0;
    reg  [2:0]  smp_beam = 3'd0;
    reg  [7:0]  smp_data = 8'd0;
    reg         cfg_req = 1'b0;
    reg         cfg_we = 1'b0;
    reg  [11:0] cfg_addr = 12'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire        dec_valid;
    wire [2:0]  dec_beam;
    wire        dec_bit;
    wire [5:0]  dec_llr;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire [8:0]  scan_out;
    integer     errors = 0;
    integer     cycle = 0;
    integer     decisions = 0;
    integer     first_decision = -1;
    integer     last_decision = -1;
    integer     window_two = -1;
    integer     case_number = 0;
    integer     first_delay [1:2];
    integer     padding = 0;
    integer     partial = 0;
    integer     passed = 0;
    integer     last_padding = -1;
    reg  [31:0] rdata;

    og2deq #(
        .LANES (LANES)
    ) dut (
        .clk_rd    (clk_rd),
        .rst_rd_n  (rst_rd_n),
        .smp_valid (smp_valid),
        .smp_beam  (smp_beam),
        .smp_data  (smp_data),
        .dec_valid (dec_valid),
        .dec_beam  (dec_beam),
        .dec_bit   (dec_bit),
        .dec_llr   (dec_llr),
        .clk_cfg   (clk_cfg),
        .rst_cfg_n (rst_cfg_n),
        .cfg_req   (cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (9'd0),
        .scan_out  (scan_out)
    );

    always #(3.7035) clk_rd = ~clk_rd;
    always #(10.0) clk_cfg = ~clk_cfg;

    initial begin
        #1ms;
        $display("ERROR watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
    end

    always @(posedge clk_rd) begin
        cycle <= cycle + 1;
    end

    // decision count and order
    always @(negedge clk_rd) begin
        if (rst_rd_n && $isunknown(dec_valid)) begin
            fail("dec_valid unknown");
        end
        if (dec_valid === 1'b1) begin
            if (dec_beam !== decisions[2:0]) begin
                fail($sformatf("decision %0d has beam %0d", decisions, dec_beam));
            end
            if (decisions == 0) begin
                first_decision = cycle;
            end
            if (decisions == 256) begin
                window_two = cycle;
            end
            last_decision = cycle;
            decisions = decisions + 1;
        end
    end

    // rotations passed by the intake, by their pad flags
    always @(negedge clk_rd) begin
        if (rst_rd_n && dut.u_intake.rot_valid === 1'b1) begin
            if (dut.u_intake.rot_pad === 8'hFF) begin
                padding = padding + 1;
                last_padding = cycle;
            end else if (dut.u_intake.rot_pad !== 8'h00) begin
                partial = partial + 1;
            end else begin
                passed = passed + 1;
            end
        end
    end

    function automatic void fail(input string message);
        errors = errors + 1;
        $display("ERROR case %0d LANES %0d cycle %0d: %s", case_number, LANES, cycle, message);
    endfunction

    task automatic transfer(input bit we, input [11:0] addr, input [31:0] data, output [31:0] result);
        integer n;
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = we;
        cfg_addr = addr;
        cfg_wdata = data;
        n = 0;
        result = 32'd0;
        while (cfg_ack !== 1'b1 && n < 500) begin
            @(negedge clk_cfg);
            n = n + 1;
        end
        result = cfg_rdata;
        if (n == 500) begin
            fail($sformatf("no acknowledge at %h", addr));
        end
        cfg_req = 1'b0;
        @(negedge clk_cfg);
    endtask

    task automatic wait_until(input integer target);
        while (cycle < target) begin
            @(negedge clk_rd);
        end
    endtask

    task automatic expect_status(input [31:0] expected, input string moment);
        transfer(1'b0, 12'h00C, 32'd0, rdata);
        $display("case %0d cycle %0d: STATUS %h %s, %0d decisions", case_number, cycle, rdata, moment, decisions);
        if (rdata !== expected) begin
            fail($sformatf("STATUS %h %s, expected %h", rdata, moment, expected));
        end
    endtask

    task automatic send(input [2:0] beam);
        @(negedge clk_rd);
        smp_valid = 1'b1;
        smp_beam = beam;
        smp_data = $urandom;
    endtask

    task automatic idle;
        @(negedge clk_rd);
        smp_valid = 1'b0;
    endtask

    // both resets, then the settings reload
    task automatic reset_both;
        rst_rd_n = 1'b0;
        rst_cfg_n = 1'b0;
        repeat (10) @(negedge clk_cfg);
        rst_rd_n = 1'b1;
        rst_cfg_n = 1'b1;
        decisions = 0;
        first_decision = -1;
        last_decision = -1;
        window_two = -1;
        padding = 0;
        partial = 0;
        passed = 0;
        last_padding = -1;
        expect_status(32'h0, "after reset");
        repeat (40) @(negedge clk_cfg);
    endtask

    // resets, then a whole read A and a drain command
    task automatic start_read(output integer acknowledge);
        reset_both();

        for (int i = 0; i < READ_DECISIONS; i = i + 1) begin
            send(i % 8);
        end
        idle();

        transfer(1'b1, 12'h008, 32'h1, rdata);
        acknowledge = cycle;
    endtask

    // read B: beams 0, 1 and 2, then a break by beam 7
    task automatic broken_read;
        send(0);
        send(1);
        send(2);
        send(7);
        idle();
    endtask

    // the status just before read B, with a read timed to finish ahead of it
    task automatic check_before_read(input integer start);
        wait_until(start - 40);
        expect_status(PADDING, "before read B");
        if (cycle >= start) begin
            fail($sformatf("status read before read B ended at cycle %0d, after %0d", cycle, start));
        end
        wait_until(start);
    endtask

    // a second drain, polled until drained is seen
    task automatic second_drain;
        integer polls;
        integer limit;
        integer seen;
        transfer(1'b1, 12'h008, 32'h1, rdata);
        polls = 0;
        seen = -1;
        limit = cycle + 8000;
        while (seen < 0 && cycle < limit) begin
            transfer(1'b0, 12'h00C, 32'd0, rdata);
            if (rdata[1] === 1'b1) begin
                seen = cycle;
            end else begin
                polls = polls + 1;
                if (rdata !== ARMED) begin
                    fail($sformatf("STATUS %h while the second drain is armed, expected %h, %0d decisions", rdata, ARMED, decisions));
                end
            end
        end
        if (seen < 0) begin
            fail("drained never seen after the second drain");
            return;
        end
        $display("case %0d cycle %0d: STATUS %h drained seen after %0d polls, %0d decisions, last decision at cycle %0d",
                 case_number, cycle, rdata, polls, decisions, last_decision);
        if (polls == 0) begin
            fail($sformatf("second drain completed at once with STATUS %h", rdata));
        end
        if (rdata !== DONE) begin
            fail($sformatf("STATUS %h when drained is seen, expected %h", rdata, DONE));
        end
        // the poll adds up to 60 cycles to the 300 that the drain may take
        if (decisions != READ_DECISIONS) begin
            fail($sformatf("drained seen after %0d of the %0d decisions of read A", decisions, READ_DECISIONS));
        end else if (seen - last_decision > 300 + 60) begin
            fail($sformatf("drained seen %0d cycles after the last decision", seen - last_decision));
        end

        repeat (3000) @(negedge clk_rd);
        if (decisions != READ_DECISIONS) begin
            fail($sformatf("%0d decisions in all, expected the %0d of read A", decisions, READ_DECISIONS));
        end
        expect_status(DONE, "at the end");
    endtask

    // beams 0 to 5 with gaps of 6 cycles, a drain taken while they are held,
    // then a break by beam 7
    task automatic held_drain(output integer broken);
        fork
            transfer(1'b1, 12'h008, 32'h1, rdata);
            begin
                send(0);
                for (int beam = 1; beam < 6; beam = beam + 1) begin
                    repeat (6) idle();
                    send(beam);
                end
                repeat (6) idle();
                send(7);
                broken = cycle;
                idle();
            end
        join
    endtask

    // a drain with nothing real inside, polled until drained is seen, then a clear
    task automatic empty_round(input integer round, output integer delay);
        integer broken;
        integer earlier;
        integer seen;
        earlier = padding;
        held_drain(broken);
        seen = -1;
        while (seen < 0 && cycle < broken + 3000) begin
            transfer(1'b0, 12'h00C, 32'd0, rdata);
            if (rdata[1] === 1'b1) begin
                seen = cycle;
            end
        end
        delay = seen < 0 ? -1 : seen - broken;

        // nothing real is inside, so the 300 cycles and the poll are counted from the break
        if (seen < 0) begin
            fail($sformatf("round %0d: drained never seen, STATUS %h %0d cycles after the break", round, rdata, cycle - broken));
        end else if (rdata !== DONE) begin
            fail($sformatf("round %0d: STATUS %h when drained is seen, expected %h", round, rdata, DONE));
        end else if (delay > 300 + 60) begin
            fail($sformatf("round %0d: drained seen %0d cycles after the break", round, delay));
        end
        if (padding - earlier != 1 || partial != 0 || passed != 0) begin
            fail($sformatf("round %0d: %0d padding, %0d partial and %0d real rotations, expected one padding rotation",
                           round, padding - earlier, partial, passed));
        end
        if (decisions != 0) begin
            fail($sformatf("round %0d: %0d decisions, expected none", round, decisions));
        end

        transfer(1'b1, 12'h008, 32'h2, rdata);
        transfer(1'b0, 12'h00C, 32'd0, rdata);
        if (rdata !== CLEARED) begin
            fail($sformatf("round %0d: STATUS %h after the clear, expected %h", round, rdata, CLEARED));
        end
        repeat (320) @(negedge clk_rd);
    endtask

    // empty rounds, then a read that starts while an empty drain finishes and breaks
    // off, then a drain that must complete at once
    task automatic late_read(input integer rounds);
        integer broken;
        integer delay;
        integer earlier;
        integer start;
        integer gap;
        reset_both();
        for (int round = 1; round <= rounds; round = round + 1) begin
            empty_round(round, delay);
        end

        held_drain(broken);
        repeat (15) idle();
        send(0);
        start = cycle;
        send(1);
        send(4);
        idle();
        gap = last_padding < broken ? -1 : start - last_padding;
        if (gap < 2 || gap > 12) begin
            fail($sformatf("read started %0d cycles after the padding rotation, expected 2 to 12", gap));
        end

        repeat (320) @(negedge clk_rd);
        expect_status(32'h1, "after the broken read");

        earlier = padding;
        transfer(1'b1, 12'h008, 32'h1, rdata);
        expect_status(DONE, "right after the drain command");
        repeat (3000) @(negedge clk_rd);
        expect_status(DONE, "at the end");
        $display("case %0d: %0d rounds, read %0d cycles after the padding rotation, %0d padding rotations after the drain command",
                 case_number, rounds, gap, padding - earlier);
        if (padding != earlier) begin
            fail($sformatf("%0d padding rotations after the drain command, expected none", padding - earlier));
        end
        if (decisions != 0 || partial != 0 || passed != 0) begin
            fail($sformatf("%0d decisions, %0d partial and %0d real rotations, expected none", decisions, partial, passed));
        end
    endtask

    initial begin
        integer acknowledge;
        integer start;
        integer delay;
        integer longest;
        integer drained_rounds;

        // case 1, read B ends the drain while padding runs
        case_number = 1;
        start_read(acknowledge);
        start = acknowledge + 200;
        check_before_read(start);
        if (decisions != 0) begin
            fail($sformatf("%0d decisions before read B, expected none this early in the padding", decisions));
        end
        broken_read();
        expect_status(BROKEN, "after read B");
        repeat (200) @(negedge clk_rd);
        if (decisions != 0) begin
            fail($sformatf("%0d decisions with no drain armed", decisions));
        end
        second_drain();
        first_delay[1] = first_decision < 0 ? -1 : first_decision - acknowledge;

        // case 2, read B ends the drain after the last padding rotation
        case_number = 2;
        start_read(acknowledge);
        start = acknowledge + PADDING_CYCLES + 50;
        check_before_read(start);
        $display("case %0d cycle %0d: read B starts %0d cycles after the acknowledge, %0d decisions, first at cycle %0d",
                 case_number, cycle, cycle - acknowledge, decisions, first_decision);
        if (decisions >= READ_DECISIONS) begin
            fail("every decision of read A left before read B");
        end
        broken_read();
        expect_status(BROKEN, "after read B");
        second_drain();
        first_delay[2] = first_decision < 0 ? -1 : first_decision - acknowledge;

        // window 2 can leave only after the last padding rotation, so its decisions follow
        // window 0's by 32 padding rotations when read B came after that rotation. a pause
        // by read B and the second drain before it would add about 50 cycles.
        $display("case 2: window 2 leaves %0d cycles after window 0", window_two - first_decision);
        if (first_decision < 0 || window_two < 0) begin
            fail("no decisions to time the padding by");
        end else if (window_two - first_decision > 8 * 32 + 16) begin
            fail($sformatf("window 2 left %0d cycles after window 0, so read B came before the last padding rotation",
                           window_two - first_decision));
        end

        // in case 1 read B must have paused the padding before window 0 could leave
        case_number = 1;
        $display("first decision %0d cycles after the drain command in case 1, %0d in case 2", first_delay[1], first_delay[2]);
        if (first_delay[1] < 0 || first_delay[2] < 0) begin
            fail("no decisions to time the padding by");
        end else if (first_delay[1] - first_delay[2] < 100) begin
            fail("first decision not delayed, so read B did not pause the padding");
        end

        // case 3, empty drains until a padding rotation ends window 0
        case_number = 3;
        reset_both();
        longest = 0;
        drained_rounds = 0;
        for (int round = 1; round <= 16; round = round + 1) begin
            empty_round(round, delay);
            if (delay >= 0) begin
                drained_rounds = drained_rounds + 1;
                longest = delay > longest ? delay : longest;
            end
        end
        $display("case 3: drained seen in %0d of 16 rounds, at most %0d cycles after the break, %0d padding rotations",
                 drained_rounds, longest, padding);

        // case 4, a read that starts while an empty drain finishes, then breaks off
        case_number = 4;
        late_read(0);

        // case 5, as case 4 with the next padding rotation the last of window 0
        case_number = 5;
        late_read(14);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
