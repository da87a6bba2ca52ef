`timescale 1ns/1ps

module og2deq_regs_tb;

    localparam real CFG_HALF = 10.0;
    localparam [168:0] DEFAULTS = {48'd0, 110'h040 << 30, 3'd0, 4'd1, 4'd1};

    reg          clk_rd = 1'b0;
    reg          clk_cfg = 1'b0;
    reg          rst_rd_n = 1'b0;
    reg          rst_cfg_n = 1'b0;
    reg          cfg_req = 1'b0;
    reg          cfg_we = 1'b0;
    reg  [11:0]  cfg_addr = 12'd0;
    reg  [31:0]  cfg_wdata = 32'd0;
    reg          boundary = 1'b1;
    reg          rot_err = 1'b0;
    reg          drained = 1'b0;
    reg          draining = 1'b0;
    reg          in_flight = 1'b0;
    wire [31:0]  rot_count;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire         rst_rd_sync_n;
    wire [3:0]   eq_step;
    wire [3:0]   ic_step;
    wire [2:0]   apr_weight;
    wire [109:0] eq_seed;
    wire [47:0]  ic_seed;
    wire         seed_load;
    wire         ready;
    wire         drain_cmd;
    wire         clear_cmd;

    og2deq_regs #(.LANES(3)) dut (
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .clk_rd        (clk_rd),
        .rst_rd_n      (rst_rd_n),
        .scan_mode     (1'b0),
        .cfg_req       (cfg_req),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .rst_rd_sync_n (rst_rd_sync_n),
        .eq_step       (eq_step),
        .ic_step       (ic_step),
        .apr_weight    (apr_weight),
        .eq_seed       (eq_seed),
        .ic_seed       (ic_seed),
        .seed_load     (seed_load),
        .ready         (ready),
        .drain_cmd     (drain_cmd),
        .clear_cmd     (clear_cmd),
        .boundary      (boundary),
        .rot_err       (rot_err),
        .drained       (drained),
        .draining      (draining),
        .in_flight     (in_flight),
        .rot_count     (rot_count)
    );

    integer errors = 0;
    integer seed = 1;
    real    rd_phase;
    real    rd_ns = 7.407;
    real    RD_RESET_NS = 60.0;
    real    CFG_RESET_NS = 80.0;
    bit     nominal = 1'b1;

    // clocks with a random phase between them
    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        // another clk_rd period checks the handshakes at another clock ratio
        if ($value$plusargs("rd_ns=%f", rd_ns)) begin
            nominal = rd_ns < 7.5;
        end
        RD_RESET_NS = (8.0 * rd_ns > 60.0) ? 8.0 * rd_ns : 60.0;
        CFG_RESET_NS = (3.0 * rd_ns > 80.0) ? 3.0 * rd_ns : 80.0;
        rd_phase = ($urandom(seed) % 7000) / 1000.0;
        $display("seed %0d, clk_rd period %0.3f ns, phase %0.3f ns", seed, rd_ns, rd_phase);
        #(rd_phase);
        forever #(rd_ns / 2.0) clk_rd = ~clk_rd;
    end

    initial begin
        forever #(CFG_HALF) clk_cfg = ~clk_cfg;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    task automatic fail(input string text);
        errors = errors + 1;
        $display("ERROR %0t %s", $time, text);
    endtask

    // register model and the values the copy may legally hold
    reg  [168:0] model;
    reg  [168:0] legal [$];
    wire [168:0] copy = {ic_seed, eq_seed, apr_weight, ic_step, eq_step};

    function automatic bit is_legal(input [168:0] value);
        is_legal = 1'b0;
        foreach (legal[k]) begin
            if (legal[k] == value) begin
                is_legal = 1'b1;
            end
        end
    endfunction

    function automatic [168:0] apply_write(input [168:0] value, input [11:0] addr, input [31:0] data);
        reg [168:0] result;
        integer word;
        result = value;
        word = addr[11:2];
        if (word == 1) begin
            result[10:0] = data[10:0];
        end
        if (word >= 16 && word <= 26) begin
            result[11 + 10 * (word - 16) +: 10] = data[9:0];
        end
        if (word >= 32 && word <= 37) begin
            result[121 + 8 * (word - 32) +: 8] = data[7:0];
        end
        apply_write = result;
    endfunction

    function automatic [31:0] expected_read(input [168:0] value, input [11:0] addr);
        integer word;
        word = addr[11:2];
        expected_read = 32'd0;
        if (word == 0) begin
            expected_read = 32'h4F32_0302;
        end
        if (word == 1) begin
            expected_read = {21'd0, value[10:0]};
        end
        if (word >= 16 && word <= 26) begin
            expected_read = {22'd0, value[11 + 10 * (word - 16) +: 10]};
        end
        if (word >= 32 && word <= 37) begin
            expected_read = {24'd0, value[121 + 8 * (word - 32) +: 8]};
        end
    endfunction

    // clk_rd status source
    // An epoch per clk_rd reset and a cycle count make a torn or stale capture
    // visible.
    reg  [7:0]  epoch = 8'd0;
    reg  [11:0] count = 12'd0;
    integer     drain_pulses = 0;
    integer     clear_pulses = 0;
    integer     seed_pulses = 0;
    assign rot_count = {epoch, count, count};

    always @(posedge clk_rd or negedge rst_rd_sync_n) begin
        if (!rst_rd_sync_n) begin
            count <= 12'd0;
        end else if (ready) begin
            count <= count + 12'd1;
        end
    end

    always @(negedge rst_rd_n) begin
        epoch <= epoch + 8'd1;
    end

    // monitors on the clk_rd side
    reg [168:0] copy_before;
    reg         boundary_before = 1'b1;
    reg         reset_before = 1'b0;
    reg         ready_before = 1'b0;
    reg         seed_before = 1'b0;
    bit         quiet = 1'b1;

    always @(negedge clk_rd) begin
        if (rst_rd_sync_n && reset_before) begin
            if (copy !== copy_before) begin
                if (!boundary_before) begin
                    fail("settings copy loaded off a rotation boundary");
                end
                if (!is_legal(copy)) begin
                    fail($sformatf("settings copy holds a value never written: %h", copy));
                end
            end
            if (ready_before && !ready) begin
                fail("ready fell without a reset");
            end
            if (seed_load && seed_before) begin
                fail("seed_load longer than one cycle");
            end
            if (seed_load && ready) begin
                fail("seed_load while ready");
            end
            if (seed_load && quiet && copy !== model) begin
                fail($sformatf("seed_load with a stale copy %h", copy));
            end
            if (ready && !ready_before && !seed_before) begin
                fail("ready without seed_load");
            end
        end
        if (!rst_rd_sync_n && copy !== DEFAULTS) begin
            fail("settings copy not at defaults in reset");
        end
        if (seed_load) begin
            seed_pulses = seed_pulses + 1;
        end
        if (drain_cmd) begin
            drain_pulses = drain_pulses + 1;
        end
        if (clear_cmd) begin
            clear_pulses = clear_pulses + 1;
            rot_err = 1'b0;
        end
        if ((drain_cmd || clear_cmd) && !ready) begin
            fail("command pulse while not ready");
        end
        copy_before = copy;
        boundary_before = boundary;
        reset_before = rst_rd_sync_n;
        ready_before = ready;
        seed_before = seed_load;
    end

    // monitors on the clk_cfg side
    reg     ack_before = 1'b0;
    integer not_ready_cycles = 0;

    always @(negedge clk_cfg) begin
        if (cfg_ack && ack_before) begin
            fail("cfg_ack high for two cycles");
        end
        if (!cfg_ack && cfg_rdata !== 32'd0) begin
            fail("cfg_rdata not 0 without cfg_ack");
        end
        if (!rst_cfg_n && cfg_ack) begin
            fail("cfg_ack during the register port reset");
        end
        ack_before = cfg_ack;
        if (rst_rd_n && rst_cfg_n && !ready) begin
            not_ready_cycles = not_ready_cycles + 1;
        end else begin
            not_ready_cycles = 0;
        end
        if (nominal && not_ready_cycles == 41) begin
            fail("datapath not ready 40 clk_cfg cycles after the resets");
        end
    end

    // host
    bit abort = 1'b0;

    task automatic transfer(input bit we, input [11:0] addr, input [31:0] data,
                            output [31:0] rdata, output bit acked, output integer cycles);
        cycles = 0;
        acked = 1'b0;
        rdata = 32'd0;
        @(negedge clk_cfg);
        if (we) begin
            legal.push_back(apply_write(model, addr, data));
        end
        cfg_req = 1'b1;
        cfg_we = we;
        cfg_addr = addr;
        cfg_wdata = data;
        while (!acked && !abort) begin
            @(negedge clk_cfg);
            cycles = cycles + 1;
            if (cfg_ack) begin
                acked = 1'b1;
                rdata = cfg_rdata;
            end
            if (cycles > 3000) begin
                fail($sformatf("no acknowledge for address %h", addr));
                abort = 1'b1;
            end
        end
        cfg_req = 1'b0;
        cfg_we = $urandom;
        cfg_addr = $urandom;
        cfg_wdata = $urandom;
        if (acked && we) begin
            model = apply_write(model, addr, data);
        end
    endtask

    task automatic write_reg(input [11:0] addr, input [31:0] data);
        reg [31:0] rdata;
        bit acked;
        integer cycles;
        transfer(1'b1, addr, data, rdata, acked, cycles);
        if (!acked) begin
            fail("write not acknowledged");
        end
    endtask

    task automatic check_read(input [11:0] addr);
        reg [31:0] rdata;
        bit acked;
        integer cycles;
        transfer(1'b0, addr, 32'd0, rdata, acked, cycles);
        if (rdata !== expected_read(model, addr)) begin
            fail($sformatf("read %h gave %h, expected %h", addr, rdata, expected_read(model, addr)));
        end
    endtask

    task automatic read_status(input [11:0] addr, output [31:0] rdata, output integer cycles);
        bit acked;
        transfer(1'b0, addr, 32'd0, rdata, acked, cycles);
    endtask

    task automatic wait_ready;
        integer n;
        n = 0;
        while (!ready && n < 400) begin
            @(negedge clk_cfg);
            n = n + 1;
        end
        if (!ready) begin
            fail("datapath never became ready");
        end
    endtask

    task automatic wait_copy;
        integer n;
        n = 0;
        while (copy !== model && (n < 12 || (!nominal && n < 60))) begin
            @(negedge clk_cfg);
            n = n + 1;
        end
        if (copy !== model) begin
            fail("settings copy did not follow within 12 clk_cfg cycles");
        end
    endtask

    task automatic set_boundary(input bit value);
        @(posedge clk_rd);
        #(0.5);
        boundary = value;
    endtask

    task automatic pulse_rd_reset(input real length);
        rst_rd_n = 1'b0;
        #(length);
        rst_rd_n = 1'b1;
    endtask

    task automatic pulse_cfg_reset(input real length);
        rst_cfg_n = 1'b0;
        legal.push_back(DEFAULTS);
        model = DEFAULTS;
        #(length);
        rst_cfg_n = 1'b1;
    endtask

    // first request after a register port reset, raised in the first cycle
    task automatic first_access_after_cfg_reset;
        integer edges;
        integer ack_edge;
        fork
            begin
                @(negedge clk_cfg);
                #(1.0);
                pulse_cfg_reset(CFG_RESET_NS + ($urandom % 1000) / 100.0);
            end
            begin
                @(negedge rst_cfg_n);
                cfg_req = 1'b1;
                cfg_we = 1'b0;
                cfg_addr = 12'h000;
                @(posedge rst_cfg_n);
                edges = 0;
                ack_edge = 0;
                while (ack_edge == 0 && edges < 50) begin
                    @(posedge clk_cfg);
                    edges = edges + 1;
                    #(1.0);
                    if (cfg_ack) begin
                        ack_edge = edges;
                        if (cfg_rdata !== 32'h4F32_0302) begin
                            fail("ID read after the register port reset");
                        end
                    end
                end
                cfg_req = 1'b0;
                @(negedge clk_cfg);
                if (ack_edge < 5) begin
                    fail($sformatf("request taken before the fourth edge, acknowledge at edge %0d", ack_edge));
                end
                if (ack_edge > 5) begin
                    fail($sformatf("first request late, acknowledge at edge %0d", ack_edge));
                end
            end
        join
    endtask

    // register port reset in a given cycle of one kind of transfer
    task automatic cfg_reset_in_transfer(input integer kind, input integer offset, input bit keep_request);
        reg [31:0] rdata;
        bit acked;
        integer cycles;
        integer drains;
        integer clears;
        reg [31:0] value;
        value = $urandom;
        legal.push_back(apply_write(DEFAULTS, 12'h004, value));
        drains = drain_pulses;
        clears = clear_pulses;
        abort = 1'b0;
        fork
            begin
                if (kind == 0) begin
                    transfer(1'b1, 12'h004, value, rdata, acked, cycles);
                end else if (kind == 1) begin
                    transfer(1'b1, 12'h008, 32'h3, rdata, acked, cycles);
                end else begin
                    transfer(1'b0, 12'h010, 32'd0, rdata, acked, cycles);
                end
            end
            begin
                @(posedge cfg_req);
                repeat (offset) @(posedge clk_cfg);
                #(($urandom % 2000) / 100.0);
                if (!cfg_ack) begin
                    rst_cfg_n = 1'b0;
                    legal.push_back(DEFAULTS);
                    if (!keep_request) begin
                        abort = 1'b1;
                    end
                    #(CFG_RESET_NS);
                    model = DEFAULTS;
                    rst_cfg_n = 1'b1;
                end
            end
        join
        abort = 1'b0;
        repeat (12) @(negedge clk_cfg);
        if (drain_pulses - drains > (keep_request ? 2 : 1) || clear_pulses - clears > (keep_request ? 2 : 1)) begin
            fail("command repeated after a register port reset");
        end
        if (drain_pulses - drains != clear_pulses - clears) begin
            fail("command bits torn by a register port reset");
        end
        check_read(12'h004);
    endtask

    // clk_rd reset in a given clk_rd cycle of a status read
    integer old_results = 0;
    integer new_results = 0;

    task automatic rd_reset_in_status_read(input integer offset);
        reg [31:0] rdata;
        integer cycles;
        reg [7:0] epoch_before;
        fork
            begin
                read_status(12'h010, rdata, cycles);
            end
            begin
                @(posedge cfg_req);
                epoch_before = epoch;
                repeat (offset) @(posedge clk_rd);
                #(($urandom % 700) / 100.0);
                pulse_rd_reset(RD_RESET_NS + ($urandom % 500) / 100.0);
            end
        join
        if (rdata[23:12] !== rdata[11:0]) begin
            fail($sformatf("torn ROT_COUNT %h", rdata));
        end else if (rdata[31:24] == epoch_before) begin
            old_results = old_results + 1;
        end else if (rdata[31:24] == epoch) begin
            new_results = new_results + 1;
        end else begin
            fail($sformatf("ROT_COUNT from no expected epoch %h", rdata));
        end
        wait_ready;
    endtask

    // main sequence
    reg  [31:0] rdata;
    bit         acked;
    integer     cycles;
    integer     start;
    integer     value;
    integer     i;
    integer     j;
    integer     prior;
    reg [168:0] copy_kept;

    initial begin
        model = DEFAULTS;
        legal.push_back(DEFAULTS);

        // both resets together, then a first access in the first cycle
        #(CFG_RESET_NS + 3.1);
        rst_rd_n = 1'b1;
        #(7.0);
        rst_cfg_n = 1'b1;
        wait_ready;
        if (seed_pulses != 1) begin
            fail("seed_load count after power-on");
        end
        first_access_after_cfg_reset;

        // reset values of every register address
        for (i = 0; i < 64; i = i + 1) begin
            if (i != 3 && i != 4) begin
                check_read(i * 4);
            end
        end
        read_status(12'h00C, rdata, cycles);
        if (rdata !== 32'd0) begin
            fail("STATUS reset value");
        end
        check_read(12'h7FC);
        check_read(12'hFC0);

        // local read and write timing, and the wait for request low
        transfer(1'b0, 12'h004, 32'd0, rdata, acked, cycles);
        if (cycles != 3) begin
            fail($sformatf("local read acknowledged after %0d cycles", cycles));
        end
        transfer(1'b1, 12'h048, 32'h0000_02A5, rdata, acked, cycles);
        if (cycles != 3) begin
            fail($sformatf("local write acknowledged after %0d cycles", cycles));
        end
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = 1'b0;
        cfg_addr = 12'h000;
        prior = 0;
        for (i = 0; i < 8; i = i + 1) begin
            @(negedge clk_cfg);
            if (cfg_ack) begin
                prior = prior + 1;
            end
        end
        cfg_req = 1'b0;
        if (prior != 1) begin
            fail($sformatf("held request acknowledged %0d times", prior));
        end
        @(negedge clk_cfg);
        check_read(12'h000);

        // writes and read back, unused and read-only addresses
        for (i = 0; i < 200; i = i + 1) begin
            value = $urandom;
            j = $urandom % 64;
            if (j == 2) begin
                j = 1;
            end
            write_reg(j * 4 + ($urandom % 4), value);
            j = $urandom % 64;
            if (j == 3 || j == 4) begin
                j = 0;
            end
            check_read(j * 4);
            if (i % 10 == 0) begin
                wait_copy;
            end
        end
        for (i = 0; i < 64; i = i + 1) begin
            if (i != 2 && i != 3 && i != 4) begin
                check_read(i * 4);
            end
        end

        // settings follow within 12 cycles, and wait for a rotation boundary
        write_reg(12'h004, 32'h0000_0523);
        wait_copy;
        set_boundary(1'b0);
        write_reg(12'h004, 32'h0000_0745);
        write_reg(12'h050, 32'h0000_0133);
        repeat (60) @(negedge clk_cfg);
        if (copy === model) begin
            fail("settings copy loaded without a boundary");
        end
        set_boundary(1'b1);
        wait_copy;
        for (i = 0; i < 40; i = i + 1) begin
            write_reg(12'h080 + 4 * ($urandom % 6), $urandom);
        end
        wait_copy;

        // commands
        prior = drain_pulses;
        write_reg(12'h008, 32'h1);
        if (drain_pulses != prior + 1 || clear_pulses != 0) begin
            fail("drain command not taken once before the acknowledge");
        end
        rot_err = 1'b1;
        write_reg(12'h008, 32'h2);
        if (clear_pulses != 1 || rot_err) begin
            fail("clear command not taken before the acknowledge");
        end
        write_reg(12'h008, 32'h3);
        if (clear_pulses != 2 || drain_pulses != prior + 2) begin
            fail("drain and clear command");
        end
        write_reg(12'h008, 32'h0);
        if (clear_pulses != 2 || drain_pulses != prior + 2) begin
            fail("empty command");
        end
        transfer(1'b0, 12'h008, 32'd0, rdata, acked, cycles);
        if (rdata !== 32'd0 || cycles != 3) begin
            fail("CMD read");
        end

        // status reads return the value of the cycle that took the request
        for (i = 0; i < 30; i = i + 1) begin
            @(negedge clk_rd);
            rot_err = $urandom;
            drained = $urandom;
            draining = $urandom;
            in_flight = $urandom;
            start = count;
            read_status(12'h010, rdata, cycles);
            if (rdata[31:24] !== epoch || rdata[23:12] !== rdata[11:0] || rdata[11:0] < start || rdata[11:0] > count) begin
                fail($sformatf("ROT_COUNT %h outside %0d to %0d", rdata, start, count));
            end
            if (nominal && (cycles < 4 || cycles > 10)) begin
                fail($sformatf("status read took %0d cycles", cycles));
            end
            read_status(12'h00C, rdata, cycles);
            if (rdata !== {28'd0, in_flight, draining, drained, rot_err}) begin
                fail($sformatf("STATUS %h", rdata));
            end
        end

        // settings write while clk_rd is in reset completes normally
        fork
            pulse_rd_reset(400.0);
            begin
                #(20.0);
                transfer(1'b1, 12'h044, 32'h0000_0177, rdata, acked, cycles);
                if (cycles != 3) begin
                    fail("settings write during a clk_rd reset was delayed");
                end
                transfer(1'b0, 12'h000, 32'd0, rdata, acked, cycles);
                if (cycles != 3 || rdata !== 32'h4F32_0302) begin
                    fail("ID read during a clk_rd reset");
                end
            end
        join
        wait_ready;
        wait_copy;

        // two seed writes during a clk_rd reset, the first still crossing when
        // the reload starts, are both in the seeds
        fork
            pulse_rd_reset(300.0);
            begin
                #(20.0);
                set_boundary(1'b0);
                write_reg(12'h058, 32'h0000_0155);
                write_reg(12'h05C, 32'h0000_0266);
            end
        join
        repeat (15) @(negedge clk_cfg);
        set_boundary(1'b1);
        wait_ready;
        if (copy !== model) begin
            fail("seeds written during a clk_rd reset not all reloaded");
        end

        // clk_rd reset in every clk_rd cycle of a reload
        for (i = 0; i < 48; i = i + 1) begin
            write_reg(12'h044 + 4 * (i % 6), $urandom);
            wait_copy;
            pulse_rd_reset(RD_RESET_NS);
            repeat (i) @(posedge clk_rd);
            #(($urandom % 700) / 100.0);
            pulse_rd_reset(RD_RESET_NS);
            wait_ready;
            if (copy !== model) begin
                fail("stale copy after a clk_rd reset during a reload");
            end
        end

        // command and status read while clk_rd is in reset wait for ready
        fork
            pulse_rd_reset(RD_RESET_NS);
            begin
                #(5.0);
                prior = drain_pulses;
                write_reg(12'h008, 32'h1);
                if (drain_pulses != prior + 1 || !ready) begin
                    fail("command during a clk_rd reset");
                end
            end
        join
        fork
            pulse_rd_reset(RD_RESET_NS);
            begin
                #(5.0);
                read_status(12'h010, rdata, cycles);
                if (rdata[31:24] !== epoch || rdata[11:0] > 12'd20) begin
                    fail($sformatf("status read during a clk_rd reset gave %h", rdata));
                end
            end
        join

        // access in the first cycle after a clk_rd reset ends
        for (i = 0; i < 8; i = i + 1) begin
            @(negedge clk_rd);
            #(i * 0.9);
            pulse_rd_reset(RD_RESET_NS + i);
            read_status(12'h010, rdata, cycles);
            if (rdata[31:24] !== epoch || rdata[11:0] > 12'd20) begin
                fail($sformatf("status read right after a clk_rd reset gave %h", rdata));
            end
            write_reg(12'h004, $urandom);
            wait_copy;
        end

        // clk_rd reset in every cycle of a status read
        for (i = 0; i < 40; i = i + 1) begin
            rd_reset_in_status_read(i);
        end
        if (old_results == 0 || new_results == 0) begin
            fail($sformatf("status reads across a clk_rd reset: %0d old, %0d new", old_results, new_results));
        end

        // register port reset in every cycle of each kind of transfer
        for (j = 0; j < 3; j = j + 1) begin
            for (i = 0; i < 12; i = i + 1) begin
                cfg_reset_in_transfer(j, i, 1'b0);
                cfg_reset_in_transfer(j, i, 1'b1);
            end
        end
        write_reg(12'h004, $urandom);
        wait_copy;

        // a register port reset alone leaves the copy as it was
        write_reg(12'h054, 32'h0000_03C1);
        wait_copy;
        copy_kept = copy;
        pulse_cfg_reset(CFG_RESET_NS);
        repeat (40) @(negedge clk_cfg);
        if (copy !== copy_kept || !ready) begin
            fail("register port reset changed the datapath copy");
        end
        check_read(12'h054);
        write_reg(12'h004, $urandom);
        wait_copy;

        // clk_rd reset in every cycle of a settings crossing
        quiet = 1'b0;
        for (i = 0; i < 30; i = i + 1) begin
            fork
                write_reg(12'h004, $urandom);
                begin
                    @(posedge cfg_req);
                    repeat (i) @(posedge clk_rd);
                    pulse_rd_reset(RD_RESET_NS);
                end
            join
            wait_ready;
            wait_copy;
        end
        quiet = 1'b1;

        // both resets at their minimum lengths, in random overlap, in traffic
        quiet = 1'b0;
        for (i = 0; i < 20; i = i + 1) begin
            abort = 1'b0;
            fork
                begin
                    #(($urandom % 3000) / 100.0);
                    pulse_rd_reset(RD_RESET_NS);
                end
                begin
                    #(($urandom % 3000) / 100.0);
                    rst_cfg_n = 1'b0;
                    legal.push_back(DEFAULTS);
                    abort = 1'b1;
                    #(CFG_RESET_NS);
                    model = DEFAULTS;
                    rst_cfg_n = 1'b1;
                end
                begin
                    transfer(1'b1, 12'h040 + 4 * ($urandom % 11), $urandom, rdata, acked, cycles);
                end
            join
            abort = 1'b0;
            wait_ready;
            write_reg(12'h004, $urandom);
            wait_copy;
            read_status(12'h010, rdata, cycles);
            if (rdata[31:24] !== epoch) begin
                fail("status after both resets");
            end
        end
        quiet = 1'b1;

        // a seed written before a clk_rd reset is loaded by it
        write_reg(12'h04C, 32'h0000_0111);
        pulse_rd_reset(RD_RESET_NS);
        wait_ready;
        if (eq_seed[39:30] !== 10'h111) begin
            fail("seed not reloaded after a clk_rd reset");
        end

        $display("status reads across a clk_rd reset: %0d old, %0d new", old_results, new_results);
        $display("seed loads %0d, drains %0d, clears %0d", seed_pulses, drain_pulses, clear_pulses);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
