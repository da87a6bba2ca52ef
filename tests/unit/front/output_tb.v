`timescale 1ns/1ps

module output_tb;

    localparam WINDOWS = 40;
    localparam TOTAL = WINDOWS * 16 * 8;

    reg         clk;
    reg         rst_n;
    reg         job_done;
    reg         rob_we;
    reg  [7:0]  rob_addr;
    reg  [31:0] rob_data;
    reg  [31:0] rob_mask;

    wire        dec_valid;
    wire [2:0]  dec_beam;
    wire        dec_bit;
    wire [5:0]  dec_llr;
    wire        idle;

    reg  [7:0]  decision [0:TOTAL - 1];
    integer     expected [0:TOTAL - 1];
    integer     expected_count;
    integer     seen;
    integer     errors;
    integer     gap_max;
    integer     seed;
    integer     part;
    integer     reset_window;
    integer     j;
    integer     b;
    integer     t;
    integer     k;
    integer     n;
    integer     pad_from;
    integer     cycles;
    integer     first_cycle;
    integer     last_cycle;
    reg         done_with_write;
    reg  [2:0]  held_beam;
    reg         held_bit;
    reg  [5:0]  held_llr;
    reg         running;
    integer     most_pending;

    og2deq_output u_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .job_done  (job_done),
        .rob_clk   (clk),
        .rob_we    (rob_we),
        .rob_addr  (rob_addr),
        .rob_data  (rob_data),
        .rob_mask  (rob_mask),
        .dec_valid (dec_valid),
        .dec_beam  (dec_beam),
        .dec_bit   (dec_bit),
        .dec_llr   (dec_llr),
        .idle      (idle)
    );

    initial begin
        clk = 1'b0;
        forever #3.7 clk = ~clk;
    end

    // the decision port against the expected order
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (rst_n & running) begin
            if (dec_valid) begin
                if (seen >= expected_count) begin
                    $display("ERROR extra decision beam %0d", dec_beam);
                    errors = errors + 1;
                end else if ({dec_beam, dec_bit, dec_llr} != expected[seen][9:0]) begin
                    $display("ERROR decision %0d: got beam %0d bit %0d llr %0d, expected %h", seen, dec_beam, dec_bit,
                             dec_llr, expected[seen][9:0]);
                    errors = errors + 1;
                end
                if (seen == 0) begin
                    first_cycle = cycles;
                end
                last_cycle = cycles;
                seen = seen + 1;
            end else if ({dec_beam, dec_bit, dec_llr} != {held_beam, held_bit, held_llr}) begin
                $display("ERROR decision port changed while dec_valid is low");
                errors = errors + 1;
            end
            held_beam = dec_beam;
            held_bit = dec_bit;
            held_llr = dec_llr;
        end
        if (!rst_n && dec_valid) begin
            $display("ERROR dec_valid during reset");
            errors = errors + 1;
        end
        // with eight windows in the buffer the lane may be at most six ahead
        if (rst_n && u_out.pending > most_pending) begin
            most_pending = u_out.pending;
        end
        if (rst_n && u_out.pending > 6) begin
            $display("ERROR %0d windows waiting, the lane would overwrite one", u_out.pending);
            errors = errors + 1;
        end
        if (rob_we && u_out.req && rob_addr == u_out.req_addr) begin
            $display("ERROR address %h read in the cycle it is written", rob_addr);
            errors = errors + 1;
        end
    end

    // decisions of one run, with padding rotations and partly padded ones
    task make_stream;
        begin
            expected_count = 0;
            for (k = 0; k < WINDOWS * 16; k = k + 1) begin
                n = $urandom % 16;
                pad_from = (n == 0) ? 0 : (n == 1) ? 1 + $urandom % 7 : 8;
                for (b = 0; b < 8; b = b + 1) begin
                    decision[8 * k + b] = {(b >= pad_from), $urandom % 2 == 1, 6'($urandom)};
                    if (b < pad_from) begin
                        expected[expected_count] = {b[2:0], decision[8 * k + b][6:0]};
                        expected_count = expected_count + 1;
                    end
                end
            end
        end
    endtask

    // final lane, writing each window latest time first
    task run_lane;
        input integer windows;
        begin
            for (j = 0; j < windows; j = j + 1) begin
                for (b = 0; b < 8; b = b + 1) begin
                    for (t = 15; t >= 0; t = t - 1) begin
                        k = 16 * j + t;
                        @(posedge clk);
                        #1;
                        job_done = 1'b0;
                        rob_we = 1'b1;
                        rob_addr = 32 * (j % 8) + 2 * (k % 16) + b / 4;
                        rob_mask = 32'hff << (8 * (b % 4));
                        rob_data = {4{decision[8 * k + b]}};
                        if (t == 0 && done_with_write) begin
                            job_done = 1'b1;
                        end
                    end
                    @(posedge clk);
                    #1;
                    rob_we = 1'b0;
                    job_done = !done_with_write;
                    n = (gap_max == 0) ? 0 : $urandom % (gap_max + 1);
                    repeat (n) begin
                        @(posedge clk);
                        #1;
                        job_done = 1'b0;
                    end
                end
            end
            @(posedge clk);
            #1;
            job_done = 1'b0;
        end
    endtask

    initial begin
        errors = 0;
        cycles = 0;
        most_pending = 0;
        running = 1'b0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("gap=%d", gap_max)) begin
            gap_max = 0;
        end
        if (!$value$plusargs("reset_window=%d", reset_window)) begin
            reset_window = 0;
        end
        done_with_write = $test$plusargs("done_with_write");
        n = $urandom(seed);
        rst_n = 1'b0;
        job_done = 1'b0;
        rob_we = 1'b0;
        rob_addr = 8'd0;
        rob_data = 32'd0;
        rob_mask = 32'd0;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;

        // a reset while decisions leave, then a fresh run from window 0
        for (part = (reset_window > 0) ? 0 : 1; part < 2; part = part + 1) begin
            make_stream;
            seen = 0;
            held_beam = dec_beam;
            held_bit = dec_bit;
            held_llr = dec_llr;
            running = 1'b1;
            if (part == 0) begin
                fork
                    run_lane(WINDOWS);
                    begin
                        wait (seen > reset_window * 100);
                        #1 rst_n = 1'b0;
                    end
                join_any
                disable fork;
                running = 1'b0;
                rob_we = 1'b0;
                job_done = 1'b0;
                repeat (3) @(posedge clk);
                if (dec_valid || !idle) begin
                    $display("ERROR output not cleared by reset");
                    errors = errors + 1;
                end
                #1 rst_n = 1'b1;
            end else begin
                run_lane(WINDOWS);
                n = 0;
                while (!idle && n < 2000) begin
                    @(posedge clk);
                    n = n + 1;
                end
                repeat (2) @(posedge clk);
                if (seen != expected_count) begin
                    $display("ERROR %0d decisions of %0d left", seen, expected_count);
                    errors = errors + 1;
                end
                if (!idle) begin
                    $display("ERROR idle not reached");
                    errors = errors + 1;
                end
            end
        end
        $display("decisions %0d, first at cycle %0d, last at %0d, most windows waiting %0d", seen, first_cycle,
                 last_cycle, most_pending);
        if (errors == 0) begin
            $display("OUTPUT TB PASS");
        end else begin
            $display("OUTPUT TB FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("OUTPUT TB FAIL watchdog");
        $finish;
    end

endmodule
