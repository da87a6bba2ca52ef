`timescale 1ns/1ps

module og2deq_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ROT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_EQ_SEED = 12'h040;
  localparam logic [11:0] ADDR_IC_SEED = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h4F32_0302;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0011;
  localparam logic [31:0] CTRL_BITS = 32'h0000_07FF;
  localparam logic [31:0] EQ_SEED_BITS = 32'h0000_03FF;
  localparam logic [31:0] IC_SEED_BITS = 32'h0000_00FF;
  localparam int EQ_SEEDS = 11;
  localparam int IC_SEEDS = 6;

  // interface figures
  localparam real CFG_PERIOD = 20.0;
  localparam int RD_RESET_RD_CYCLES = 8;
  localparam int RD_RESET_CFG_CYCLES = 3;
  localparam int CFG_RESET_CFG_CYCLES = 4;
  localparam int CFG_RESET_RD_CYCLES = 3;
  localparam int READY_CFG_CYCLES = 40;
  localparam int FAST_LATENCY = 2;
  // a request raised as rst_cfg_n rises is taken at the fourth rising edge, so its acknowledge
  // follows the fifth (request sampled at the third) or the sixth (sampled at the fourth)
  localparam int FIRST_AFTER_CFG_RESET = 4;
  localparam int FIRST_AFTER_CFG_RESET_LATEST = 5;
  localparam int SETTINGS_CFG_CYCLES = 12;
  localparam int DRAIN_IDLE_MAX = 300;
  localparam int LATENCY_MIN_CYCLES = 96 * 8;
  // fewer rotations than the first decision waits for
  localparam int ROT_COUNT_ROTATIONS = 90;

  // bench limits
  localparam int SLOW_LATENCY_MAX = 16;
  localparam int XFER_WAIT_MAX = 400;
  localparam int STATUS_LAG = 16;
  localparam int DECISION_TIMEOUT = 8000;
  localparam int EXTRA_WINDOW = 1500;
  localparam int SHORT_EXTRA_WINDOW = 400;
  localparam real EDGE_GUARD = 0.15;

  // ports
  logic clk_rd = 1'b0;
  logic rst_rd_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [2:0] smp_beam = 3'd0;
  logic [7:0] smp_data = 8'd0;
  wire dec_valid;
  wire [2:0] dec_beam;
  wire dec_bit;
  wire [5:0] dec_llr;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  og2deq dut (
    .clk_rd(clk_rd),
    .rst_rd_n(rst_rd_n),
    .smp_valid(smp_valid),
    .smp_beam(smp_beam),
    .smp_data(smp_data),
    .dec_valid(dec_valid),
    .dec_beam(dec_beam),
    .dec_bit(dec_bit),
    .dec_llr(dec_llr),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.407;
  real rd_phase = 0.55;
  real cfg_phase = 3.1;
  int rd_period_ps = 7407;
  int rd_high_ps = 3703;
  int max_errors = 12;
  bit x_strict = 1'b0;
  int random_state = 1;
  real watchdog_ns = 1.0e6;

  // results
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= max_errors)
      $display("[%0.1f ns] ERROR: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  function automatic int draw(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return ((random_state % range) + range) % range;
  endfunction

  // clocks
  function automatic real clock_offset(real t, real phase, real period);
    real shifted;
    shifted = t - phase;
    return shifted - $floor(shifted / period) * period;
  endfunction

  function automatic real last_rise(real t, real phase, real period);
    return phase + $floor((t - phase) / period) * period;
  endfunction

  function automatic real next_rise(real t, real phase, real period);
    real n;
    if (t < phase)
      return phase;
    n = $floor((t - phase) / period) + 1.0;
    return phase + n * period;
  endfunction

  function automatic bit near(real offset, real period, real high);
    if (offset < EDGE_GUARD || offset > period - EDGE_GUARD)
      return 1'b1;
    return offset > high - EDGE_GUARD && offset < high + 0.3 + EDGE_GUARD;
  endfunction

  function automatic bit near_edge(real t);
    return near(clock_offset(t, rd_phase, period_ns), period_ns, rd_high_ps / 1000.0)
        || near(clock_offset(t, cfg_phase, CFG_PERIOD), CFG_PERIOD, CFG_PERIOD / 2.0);
  endfunction

  task automatic wait_off_edge();
    while (near_edge($realtime))
      #0.1;
  endtask

  int rd_rises = 0;
  int cfg_rises = 0;

  always @(posedge clk_rd)
    rd_rises++;

  always @(posedge clk_cfg)
    cfg_rises++;

  task automatic run_clk_rd();
    #(rd_phase);
    forever begin
      clk_rd = 1'b1;
      #(rd_high_ps / 1000.0);
      clk_rd = 1'b0;
      #((rd_period_ps - rd_high_ps) / 1000.0);
    end
  endtask

  task automatic run_clk_cfg();
    #(cfg_phase);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: simulation time passed %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // register port host
  bit port_busy = 1'b0;
  bit xfer_outstanding = 1'b0;
  bit xfer_abort = 1'b0;
  bit ack_flag = 1'b0;
  logic [31:0] ack_data = 32'd0;
  int ack_rises = 0;
  int raise_rises = 0;
  int drop_rises = -1;
  int cfg_acks = 0;
  int max_slow_latency = 0;
  int first_after_cfg_reset_seen = -1;
  real ack_rise_ns = 0.0;

  task automatic cfg_xfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int latency, output bit acked,
                          input bit at_once, input int wait_max);
    while (port_busy)
      @(negedge clk_cfg);
    port_busy = 1'b1;

    // the port must see cfg_req low at one rising edge between two requests
    while (cfg_rises <= drop_rises) begin
      @(negedge clk_cfg);
      #0.2;
    end
    if (!at_once) begin
      @(negedge clk_cfg);
      #0.2;
    end
    xfer_abort = 1'b0;
    ack_flag = 1'b0;
    raise_rises = cfg_rises;
    xfer_outstanding = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    acked = 1'b0;
    rdata = 32'd0;
    latency = 0;
    forever begin
      @(negedge clk_cfg);
      #0.2;
      if (ack_flag) begin
        acked = 1'b1;
        rdata = ack_data;
        latency = ack_rises - 1;
        break;
      end
      if (xfer_abort)
        break;
      if (cfg_rises - raise_rises > wait_max) begin
        fail($sformatf("no cfg_ack within %0d clk_cfg cycles for a %s of 0x%03x", wait_max,
                       write ? "write" : "read", address));
        finish_run();
      end
    end
    if (acked) begin
      // the host takes cfg_ack at the next rising edge and lowers the request after it
      @(negedge clk_cfg);
      #0.2;
    end
    cfg_req = 1'b0;
    drop_rises = cfg_rises;
    cfg_we = draw(2);
    cfg_addr = draw(4096);
    cfg_wdata = (draw(65536) << 16) | draw(65536);
    xfer_outstanding = 1'b0;
    xfer_abort = 1'b0;
    port_busy = 1'b0;
  endtask

  function automatic logic [11:0] word_address(logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic bit is_seed(logic [11:0] address);
    logic [11:0] a;
    a = word_address(address);
    return (a >= ADDR_EQ_SEED && a < ADDR_EQ_SEED + 4 * EQ_SEEDS) || (a >= ADDR_IC_SEED && a < ADDR_IC_SEED + 4 * IC_SEEDS);
  endfunction

  function automatic bit is_fast(bit write, logic [11:0] address);
    logic [11:0] a;
    a = word_address(address);
    if (write)
      return a == ADDR_CTRL || is_seed(a);
    return a == ADDR_ID || a == ADDR_CTRL || is_seed(a);
  endfunction

  function automatic string reg_name(logic [11:0] address);
    logic [11:0] a;
    a = word_address(address);
    case (a)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_CMD: return "CMD";
      ADDR_STATUS: return "STATUS";
      ADDR_ROT_COUNT: return "ROT_COUNT";
      default: begin
        if (a >= ADDR_EQ_SEED && a < ADDR_EQ_SEED + 4 * EQ_SEEDS)
          return $sformatf("EQ_SEED%0d", (a - ADDR_EQ_SEED) / 4);
        if (a >= ADDR_IC_SEED && a < ADDR_IC_SEED + 4 * IC_SEEDS)
          return $sformatf("IC_SEED%0d", (a - ADDR_IC_SEED) / 4);
        return $sformatf("0x%03x", address);
      end
    endcase
  endfunction

  // latency_rule counts clk_cfg edges after the one that samples the request. -1 applies the rule of
  // the register, -2 waits without a bound, -3 and -4 are a slow and a fast register raised as
  // rst_cfg_n rises, and other values are exact.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit at_once, input int latency_rule);
    int latency;
    bit acked;
    cfg_xfer(write, address, wdata, rdata, latency, acked, at_once, XFER_WAIT_MAX);
    if (!acked) begin
      fail($sformatf("%s of %s abandoned without a reset", write ? "write" : "read", reg_name(address)));
      return;
    end
    if (latency_rule >= 0) begin
      if (latency != latency_rule)
        fail($sformatf("%s of %s acknowledged %0d clk_cfg cycles after the request was sampled, expected %0d",
                       write ? "write" : "read", reg_name(address), latency, latency_rule));
    end else if (latency_rule == -4) begin
      if (latency < FIRST_AFTER_CFG_RESET || latency > FIRST_AFTER_CFG_RESET_LATEST)
        fail($sformatf("%s of %s raised as rst_cfg_n rose: acknowledged %0d clk_cfg cycles after the first edge, expected %0d or %0d",
                       write ? "write" : "read", reg_name(address), latency, FIRST_AFTER_CFG_RESET,
                       FIRST_AFTER_CFG_RESET_LATEST));
      else
        first_after_cfg_reset_seen = latency;
    end else if (latency_rule == -3) begin
      if (latency < FIRST_AFTER_CFG_RESET || latency > FIRST_AFTER_CFG_RESET + SLOW_LATENCY_MAX)
        fail($sformatf("%s of %s right after rst_cfg_n acknowledged after %0d clk_cfg cycles, expected %0d to %0d",
                       write ? "write" : "read", reg_name(address), latency, FIRST_AFTER_CFG_RESET,
                       FIRST_AFTER_CFG_RESET + SLOW_LATENCY_MAX));
    end else if (latency_rule == -1) begin
      if (is_fast(write, address)) begin
        if (latency != FAST_LATENCY)
          fail($sformatf("%s of %s acknowledged after %0d clk_cfg cycles, expected %0d",
                         write ? "write" : "read", reg_name(address), latency, FAST_LATENCY));
      end else begin
        if (latency > max_slow_latency)
          max_slow_latency = latency;
        if (latency > SLOW_LATENCY_MAX)
          fail($sformatf("%s of %s took %0d clk_cfg cycles, more than %0d",
                         write ? "write" : "read", reg_name(address), latency, SLOW_LATENCY_MAX));
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, 1'b0, -1);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data, 1'b0, -1);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string why);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: %s read 0x%08x, expected 0x%08x", why, reg_name(address), data, value));
  endtask

  // outputs are judged once the first reset has reached them
  bit judge_cfg = 1'b0;
  bit judge_rd = 1'b0;

  initial begin
    wait (rst_cfg_n === 1'b0);
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    judge_cfg = 1'b1;
  end

  initial begin
    wait (rst_rd_n === 1'b0);
    @(posedge clk_rd);
    @(posedge clk_rd);
    judge_rd = 1'b1;
  end

  // register port monitor
  bit previous_ack = 1'b0;

  always @(negedge clk_cfg) begin
    #0.1;
    if (judge_cfg) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown");
      if ($isunknown(cfg_rdata))
        fail("cfg_rdata is unknown");
      if (cfg_ack === 1'b1) begin
        if (previous_ack)
          fail("cfg_ack high for more than one cycle");
        else if (rst_cfg_n !== 1'b1)
          fail("cfg_ack while rst_cfg_n is low");
        else if (!xfer_outstanding)
          fail("cfg_ack with no request outstanding");
        else begin
          ack_flag = 1'b1;
          ack_data = cfg_rdata;
          ack_rises = cfg_rises - raise_rises;
          ack_rise_ns = last_rise($realtime, cfg_phase, CFG_PERIOD);
          xfer_outstanding = 1'b0;
          cfg_acks++;
        end
      end else if (cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_rdata is 0x%08x while cfg_ack is low", cfg_rdata));
      end
    end
    previous_ack = cfg_ack === 1'b1;
  end

  // decision checker
  localparam int DEC_CLOSED = 0;
  localparam int DEC_EXACT = 1;
  localparam int DEC_PREFIX = 2;
  localparam int DEC_EITHER = 3;

  logic [9:0] expected_list[$];
  logic [9:0] other_list[$];
  int dec_mode = DEC_CLOSED;
  int dec_index = 0;
  int dec_total = 0;
  bit either_first = 1'b1;
  bit either_other = 1'b1;
  int either_first_bad = -1;
  int either_other_bad = -1;
  int first_dec_cycle = -1;
  int last_dec_cycle = -1;
  int dec_cycles[$];
  logic [9:0] previous_fields = 10'd0;
  bit previous_rd_reset = 1'b1;
  int stim_base = 0;

  function automatic int now_cycle();
    return rd_rises - stim_base - 1;
  endfunction

  function automatic string decision_text(logic [9:0] code);
    return $sformatf("beam %0d bit %0d llr %0d (%03x)", code[9:7], code[6], $signed(code[5:0]), code);
  endfunction

  task automatic close_decisions();
    dec_mode = DEC_CLOSED;
  endtask

  task automatic open_decisions(input int mode);
    dec_mode = mode;
    dec_index = 0;
    either_first = 1'b1;
    either_other = 1'b1;
    either_first_bad = -1;
    either_other_bad = -1;
    first_dec_cycle = -1;
    last_dec_cycle = -1;
    dec_cycles.delete();
  endtask

  function automatic void take_decision(logic [9:0] got);
    int cycle;
    cycle = now_cycle();
    dec_total++;
    if (dec_mode == DEC_CLOSED) begin
      fail($sformatf("decision outside a case: %s", decision_text(got)));
      return;
    end
    if (first_dec_cycle < 0)
      first_dec_cycle = cycle;
    last_dec_cycle = cycle;
    dec_cycles.push_back(cycle);
    if (dec_mode == DEC_EITHER) begin
      if (either_first && (dec_index >= expected_list.size() || got !== expected_list[dec_index])) begin
        either_first = 1'b0;
        either_first_bad = dec_index;
      end
      if (either_other && (dec_index >= other_list.size() || got !== other_list[dec_index])) begin
        either_other = 1'b0;
        either_other_bad = dec_index;
      end
      if (!either_first && !either_other)
        fail($sformatf("decision %0d: %s matches neither settings list (first list wrong from %0d, second from %0d)",
                       dec_index, decision_text(got), either_first_bad, either_other_bad));
    end else if (dec_index >= expected_list.size()) begin
      fail($sformatf("extra decision %0d: %s", dec_index, decision_text(got)));
    end else if (got !== expected_list[dec_index]) begin
      fail($sformatf("decision %0d: expected %s, got %s", dec_index, decision_text(expected_list[dec_index]),
                     decision_text(got)));
    end
    dec_index++;
  endfunction

  always @(negedge clk_rd) begin
    logic [9:0] fields;
    #0.1;
    fields = {dec_beam, dec_bit, dec_llr};
    if (judge_rd) begin
      if ($isunknown(dec_valid)) begin
        fail("dec_valid is unknown");
      end else if (dec_valid === 1'b1) begin
        if (rst_rd_n !== 1'b1)
          fail("dec_valid while rst_rd_n is low");
        if ($isunknown(fields))
          fail($sformatf("decision fields unknown while dec_valid is high: %b", fields));
        else
          take_decision(fields);
      end else if (x_strict && $isunknown(fields)) begin
        fail($sformatf("decision fields unknown while dec_valid is low: %b", fields));
      end else if (rst_rd_n === 1'b1 && previous_rd_reset && fields !== previous_fields) begin
        fail($sformatf("decision fields changed from %03x to %03x while dec_valid is low", previous_fields, fields));
      end
    end
    previous_fields = fields;
    previous_rd_reset = rst_rd_n === 1'b1;
    if (errors >= max_errors)
      finish_run();
  end

  // resets
  real rd_reset_start = 0.0;
  int rd_reset_rd0 = 0;
  int rd_reset_cfg0 = 0;
  real cfg_reset_start = 0.0;
  int cfg_reset_rd0 = 0;
  int cfg_reset_cfg0 = 0;
  int rd_release_cfg = 0;
  int cfg_release_cfg = 0;

  function automatic real rd_reset_min_ns();
    return (RD_RESET_RD_CYCLES * period_ns > RD_RESET_CFG_CYCLES * CFG_PERIOD)
        ? RD_RESET_RD_CYCLES * period_ns : RD_RESET_CFG_CYCLES * CFG_PERIOD;
  endfunction

  function automatic real cfg_reset_min_ns();
    return (CFG_RESET_CFG_CYCLES * CFG_PERIOD > CFG_RESET_RD_CYCLES * period_ns)
        ? CFG_RESET_CFG_CYCLES * CFG_PERIOD : CFG_RESET_RD_CYCLES * period_ns;
  endfunction

  // the release follows the last required rising edge of each clock and the minimum time
  function automatic real release_time(real start, int rd_edges, int cfg_edges, real length);
    real t;
    real edge_time;
    t = start + length;
    edge_time = next_rise(start, rd_phase, period_ns) + (rd_edges - 1) * period_ns + 0.3;
    if (edge_time > t)
      t = edge_time;
    edge_time = next_rise(start, cfg_phase, CFG_PERIOD) + (cfg_edges - 1) * CFG_PERIOD + 0.3;
    if (edge_time > t)
      t = edge_time;
    return t;
  endfunction

  task automatic rd_reset_begin();
    wait_off_edge();
    rst_rd_n = 1'b0;
    rd_reset_start = $realtime;
    rd_reset_rd0 = rd_rises;
    rd_reset_cfg0 = cfg_rises;
  endtask

  task automatic cfg_reset_begin();
    wait_off_edge();
    rst_cfg_n = 1'b0;
    if (cfg_req)
      drop_rises = cfg_rises;
    cfg_req = 1'b0;
    if (xfer_outstanding) begin
      xfer_abort = 1'b1;
      xfer_outstanding = 1'b0;
    end
    cfg_reset_start = $realtime;
    cfg_reset_rd0 = rd_rises;
    cfg_reset_cfg0 = cfg_rises;
  endtask

  task automatic rd_reset_end();
    real t;
    t = release_time(rd_reset_start, RD_RESET_RD_CYCLES, RD_RESET_CFG_CYCLES, rd_reset_min_ns());
    if (t > $realtime)
      #(t - $realtime);
    wait_off_edge();
    rst_rd_n = 1'b1;
    rd_release_cfg = cfg_rises;
    if (rd_rises - rd_reset_rd0 < RD_RESET_RD_CYCLES || cfg_rises - rd_reset_cfg0 < RD_RESET_CFG_CYCLES)
      fail("bench: rst_rd_n pulse shorter than its minimum");
  endtask

  task automatic cfg_reset_end();
    real t;
    t = release_time(cfg_reset_start, CFG_RESET_RD_CYCLES, CFG_RESET_CFG_CYCLES, cfg_reset_min_ns());
    if (t > $realtime)
      #(t - $realtime);
    wait_off_edge();
    rst_cfg_n = 1'b1;
    cfg_release_cfg = cfg_rises;
    if (rd_rises - cfg_reset_rd0 < CFG_RESET_RD_CYCLES || cfg_rises - cfg_reset_cfg0 < CFG_RESET_CFG_CYCLES)
      fail("bench: rst_cfg_n pulse shorter than its minimum");
  endtask

  task automatic rd_reset_pulse();
    rd_reset_begin();
    rd_reset_end();
  endtask

  task automatic cfg_reset_pulse();
    cfg_reset_begin();
    cfg_reset_end();
  endtask

  // both asserted in one instant, each released at its own minimum
  task automatic both_reset_pulse();
    wait_off_edge();
    rd_reset_begin();
    cfg_reset_begin();
    fork
      rd_reset_end();
      cfg_reset_end();
    join
  endtask

  // the STATUS read that waits for the datapath, raised at once
  task automatic wait_ready(input string why, input bit expect_reset_value);
    logic [31:0] data;
    int from_cfg;
    int took;
    from_cfg = rd_release_cfg > cfg_release_cfg ? rd_release_cfg : cfg_release_cfg;
    wait_off_edge();
    reg_access(1'b0, ADDR_STATUS, 32'd0, data, 1'b1, -2);
    took = cfg_rises - from_cfg;
    if (took > READY_CFG_CYCLES + SLOW_LATENCY_MAX)
      fail($sformatf("%s: STATUS read after the reset took %0d clk_cfg cycles after the later release, more than %0d",
                     why, took, READY_CFG_CYCLES + SLOW_LATENCY_MAX));
    if (expect_reset_value && data !== 32'd0)
      fail($sformatf("%s: first STATUS read after the reset returned 0x%08x, expected the reset value 0", why, data));
    repeat (4)
      @(negedge clk_rd);
  endtask

  // case files
  int settings_address[$];
  logic [31:0] settings_data[$];
  int stim_words[$];
  string meta[string];
  int timeline_cycle[$];
  int timeline_value[$];
  int timeline_decisions[$];
  bit timeline_loaded = 1'b0;

  function automatic bit comment_or_blank(string line);
    int i;
    for (i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1'b1;
      if (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/")
        return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int open_file(string path, bit required);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0 && required)
      fail($sformatf("cannot open %s", path));
    return handle;
  endfunction

  function automatic bit read_words(string path, bit required, ref int words[$]);
    int handle;
    string line;
    int value;
    int line_number;
    words.delete();
    handle = open_file(path, required);
    if (handle == 0)
      return 1'b0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (comment_or_blank(line))
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s:%0d: unparsed line", path, line_number));
        continue;
      end
      words.push_back(value);
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit read_decisions(string path, bit required, ref logic [9:0] list[$]);
    int words[$];
    bit found;
    list.delete();
    found = read_words(path, required, words);
    foreach (words[i])
      list.push_back(words[i][9:0]);
    return found;
  endfunction

  function automatic void read_settings(string path);
    int handle;
    string line;
    int address;
    int data;
    int line_number;
    settings_address.delete();
    settings_data.delete();
    handle = open_file(path, 1'b1);
    if (handle == 0)
      return;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (comment_or_blank(line))
        continue;
      if ($sscanf(line, "%h %h", address, data) != 2) begin
        fail($sformatf("%s:%0d: unparsed line", path, line_number));
        continue;
      end
      settings_address.push_back(address);
      settings_data.push_back(data);
    end
    $fclose(handle);
  endfunction

  function automatic void read_meta(string path);
    int handle;
    string line;
    string key;
    string value;
    int line_number;
    meta.delete();
    handle = open_file(path, 1'b1);
    if (handle == 0)
      return;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (comment_or_blank(line))
        continue;
      if ($sscanf(line, "%s %s", key, value) != 2) begin
        fail($sformatf("%s:%0d: unparsed line", path, line_number));
        continue;
      end
      if (!meta.exists(key))
        meta[key] = value;
    end
    $fclose(handle);
  endfunction

  function automatic int meta_int(string key);
    int value;
    string text;
    if (!meta.exists(key)) begin
      fail($sformatf("meta.txt has no %s", key));
      return 0;
    end
    text = meta[key];
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      if ($sscanf(text.substr(2, text.len() - 1), "%h", value) != 1)
        fail($sformatf("meta.txt: unparsed %s %s", key, text));
    end else if ($sscanf(text, "%d", value) != 1) begin
      fail($sformatf("meta.txt: unparsed %s %s", key, text));
    end
    return value;
  endfunction

  function automatic void read_timeline(string path);
    int handle;
    string line;
    int cycle;
    int value;
    int decisions;
    int line_number;
    timeline_cycle.delete();
    timeline_value.delete();
    timeline_decisions.delete();
    timeline_loaded = 1'b0;
    handle = open_file(path, 1'b1);
    if (handle == 0)
      return;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (comment_or_blank(line))
        continue;
      if ($sscanf(line, "%d %d %d", cycle, value, decisions) != 3) begin
        fail($sformatf("%s:%0d: unparsed line", path, line_number));
        continue;
      end
      timeline_cycle.push_back(cycle);
      timeline_value.push_back(value);
      timeline_decisions.push_back(decisions);
    end
    $fclose(handle);
    timeline_loaded = timeline_cycle.size() > 0;
    if (!timeline_loaded)
      fail($sformatf("%s holds no status", path));
  endfunction

  function automatic int timeline_at(int cycle);
    int value;
    value = 0;
    foreach (timeline_cycle[i])
      if (timeline_cycle[i] <= cycle)
        value = timeline_value[i];
    return value;
  endfunction

  function automatic bit timeline_allows(int low, int high, int index, bit value);
    int at_low;
    at_low = timeline_at(low);
    if (at_low[index] == value)
      return 1'b1;
    foreach (timeline_cycle[i])
      if (timeline_cycle[i] > low && timeline_cycle[i] <= high && timeline_value[i][index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  string case_dir = "";

  task automatic load_part(input string name, input int part);
    string suffix;
    suffix = part == 1 ? "" : $sformatf("%0d", part);
    case_dir = {"tests/cases/", name};
    void'(read_words({case_dir, "/stim", suffix, ".hex"}, 1'b1, stim_words));
    void'(read_decisions({case_dir, "/expected", suffix, ".hex"}, 1'b1, expected_list));
    if (stim_words.size() != meta_int({"cycles", suffix}))
      fail($sformatf("%s: stim%s.hex has %0d lines, meta.txt says %0d", name, suffix, stim_words.size(),
                     meta_int({"cycles", suffix})));
    if (expected_list.size() != meta_int({"decisions", suffix}))
      fail($sformatf("%s: expected%s.hex has %0d lines, meta.txt says %0d", name, suffix, expected_list.size(),
                     meta_int({"decisions", suffix})));
  endtask

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    read_meta({case_dir, "/meta.txt"});
    read_settings({case_dir, "/settings.txt"});
    load_part(name, 1);
  endtask

  // sample stream
  int samples_driven = 0;
  bit junk_on = 1'b0;
  bit junk_no_beam0 = 1'b0;
  bit poll_on = 1'b0;
  bit poll_busy = 1'b0;
  bit double_drain = 1'b0;
  int drain_mark[$];
  int drain_ack[$];
  int stim_position = 0;

  task automatic drive_word(input int word);
    smp_valid = word[11];
    smp_beam = word[10:8];
    smp_data = word[7:0];
    if (word[11])
      samples_driven++;
  endtask

  task automatic drive_idle();
    @(negedge clk_rd);
    #0.2;
    smp_valid = 1'b0;
  endtask

  task automatic junk_samples();
    int beam;
    beam = 0;
    while (junk_on) begin
      @(negedge clk_rd);
      #0.2;
      if (!junk_on)
        break;
      if (junk_no_beam0 || rst_rd_n === 1'b1)
        beam = 1 + draw(7);
      else
        beam = (beam + 1) % 8;
      smp_valid = 1'b1;
      smp_beam = beam;
      smp_data = draw(256);
    end
    smp_valid = 1'b0;
  endtask

  // status polls during a case
  int poll_raise[$];
  int poll_ack[$];
  int poll_value[$];
  int poll_samples[$];
  int poll_decisions[$];

  function automatic void check_poll(int raised, int acked, logic [31:0] value);
    if (value[31:4] != 0)
      fail($sformatf("STATUS read 0x%08x has bits above 3 set", value));
    if (value[1] && value[2])
      fail($sformatf("STATUS 0x%08x has drained and draining both set", value));
    if (timeline_loaded && !timeline_allows(raised - STATUS_LAG, acked, 0, value[0]))
      fail($sformatf("STATUS 0x%0x read over cycles %0d to %0d has rot_err %0d, the model has 0x%0x at %0d and 0x%0x at %0d",
                     value, raised, acked, value[0], timeline_at(raised - STATUS_LAG) & 15, raised - STATUS_LAG,
                     timeline_at(acked) & 15, acked));
  endfunction

  task automatic status_poll(output logic [31:0] value);
    int raised;
    int samples;
    raised = now_cycle();
    samples = samples_driven;
    reg_read(ADDR_STATUS, value);
    poll_raise.push_back(raised);
    poll_ack.push_back(now_cycle());
    poll_value.push_back(value);
    poll_samples.push_back(samples);
    poll_decisions.push_back(dec_index);
    check_poll(raised, now_cycle(), value);
  endtask

  function automatic bit drain_ahead(int span);
    int i;
    for (i = stim_position; i < stim_position + span && i < stim_words.size(); i++)
      if (stim_words[i][12])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic poller();
    logic [31:0] value;
    poll_busy = 1'b1;
    while (poll_on) begin
      if (drain_ahead(48)) begin
        @(negedge clk_rd);
        continue;
      end
      status_poll(value);
      repeat (1 + draw(6))
        @(negedge clk_cfg);
    end
    poll_busy = 1'b0;
  endtask

  task automatic drain_command(input int mark);
    logic [31:0] value;
    int index;
    drain_mark.push_back(mark);
    drain_ack.push_back(-1);
    index = drain_mark.size() - 1;
    reg_write(ADDR_CMD, 32'h1);
    drain_ack[index] = now_cycle();
    status_poll(value);
    if (value[1] == value[2])
      fail($sformatf("STATUS 0x%0x right after the drain command of cycle %0d: exactly one of drained and draining must be set",
                     value, mark));
  endtask

  function automatic bit armed_through(int first, int last);
    int i;
    int value;
    if (!timeline_loaded)
      return 1'b0;
    for (i = first; i <= last; i++) begin
      value = timeline_at(i);
      if (!value[2])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // plays stim_words[first..last-1] from a falling edge of clk_rd
  task automatic play(input int first, input int last);
    int i;
    for (i = first; i < last; i++) begin
      @(negedge clk_rd);
      #0.2;
      if (i == 0) begin
        stim_base = rd_rises;
        samples_driven = 0;
      end
      stim_position = i;
      drive_word(stim_words[i]);
      if (stim_words[i][12] || (double_drain && i > 120 && stim_words[i - 120][12] && armed_through(i - 119, i + 120))) begin
        automatic int mark = i;
        if (!stim_words[i][12])
          note($sformatf("second drain command at cycle %0d while armed", i));
        fork
          drain_command(mark);
        join_none
      end
    end
    stim_position = last;
  endtask

  // waits for the rest of the decisions and then for any extra one
  task automatic wait_decisions(input int extra_window);
    int start;
    start = rd_rises;
    while (dec_index < expected_list.size() && rd_rises - start < DECISION_TIMEOUT)
      @(negedge clk_rd);
    if (dec_mode == DEC_EXACT && dec_index < expected_list.size())
      fail($sformatf("missing decisions: %0d of %0d after %0d idle cycles; next expected %0d: %s", dec_index,
                     expected_list.size(), DECISION_TIMEOUT, dec_index, decision_text(expected_list[dec_index])));
    repeat (extra_window)
      @(negedge clk_rd);
  endtask

  task automatic check_either(input string why, output int which);
    which = 0;
    if (either_first && dec_index == expected_list.size())
      which = 1;
    else if (either_other && dec_index == other_list.size())
      which = 2;
    else
      fail($sformatf("%s: %0d decisions, no settings list matches whole (first list wrong from %0d, second from %0d)",
                     why, dec_index, either_first_bad, either_other_bad));
  endtask

  // fresh start of a case, settings written during rst_rd_n
  task automatic start_case(input string name);
    logic [31:0] unused;
    load_case(name);
    wait_off_edge();
    rd_reset_begin();
    cfg_reset_begin();
    cfg_reset_end();
    foreach (settings_address[i])
      reg_access(1'b1, settings_address[i], settings_data[i], unused, i == 0, i == 0 ? -4 : -1);
    if (rst_rd_n !== 1'b0)
      fail("bench: rst_rd_n released before the settings were written");
    rd_reset_end();
    wait_ready(name, 1'b1);
  endtask

  task automatic end_status(input string name);
    logic [31:0] value;
    status_poll(value);
    if (value !== meta_int("status"))
      fail($sformatf("%s: STATUS 0x%0x at the end, the model gives 0x%0x", name, value, meta_int("status")));
    reg_read(ADDR_ROT_COUNT, value);
    if (value !== meta_int("rot_count"))
      fail($sformatf("%s: ROT_COUNT %0d at the end, the model gives %0d", name, value, meta_int("rot_count")));
  endtask

  // checks of the polls that need the whole case
  function automatic void check_polls_by_decisions();
    int decisions_after;
    int samples_after;
    foreach (poll_value[i]) begin
      decisions_after = dec_index - poll_decisions[i];
      samples_after = samples_driven - poll_samples[i];
      if (!poll_value[i][3] && decisions_after > samples_after)
        fail($sformatf("STATUS read at cycle %0d had in_flight 0, yet %0d decisions left later from %0d later samples",
                       poll_raise[i], decisions_after, samples_after));

      // a decision this soon after the read cannot come from samples that followed it
      if (poll_value[i][1])
        foreach (dec_cycles[d])
          if (dec_cycles[d] > poll_ack[i] && dec_cycles[d] < poll_raise[i] - STATUS_LAG + LATENCY_MIN_CYCLES) begin
            fail($sformatf("STATUS 0x%0x read over cycles %0d to %0d had drained 1, yet decision %0d left at cycle %0d",
                           poll_value[i], poll_raise[i], poll_ack[i], d, dec_cycles[d]));
            break;
          end
    end
  endfunction

  // the window of a drain that the model completes runs from the command taken to the next sample or command
  function automatic void check_completed_drains(ref bit judged[$]);
    int completion;
    int command;
    int decisions;
    int last;
    int settled;
    int window_end;
    int reads;
    int late_reads;
    int first_drained;
    logic [31:0] value;
    foreach (timeline_cycle[j]) begin
      if (!timeline_value[j][4])
        continue;
      completion = timeline_cycle[j];
      command = -1;
      foreach (drain_mark[k])
        if (drain_mark[k] <= completion)
          command = k;
      if (command < 0 || drain_ack[command] < 0) begin
        fail($sformatf("bench: no drain command ahead of the drain that the model completes at cycle %0d", completion));
        continue;
      end
      decisions = timeline_decisions[j];
      if (decisions > dec_cycles.size())
        continue;
      last = decisions > 0 ? dec_cycles[decisions - 1] : -1;
      settled = last + DRAIN_IDLE_MAX;
      if (decisions == 0 || settled < drain_ack[command])
        settled = drain_ack[command];
      window_end = 32'h7FFF_FFFF;
      foreach (drain_mark[k])
        if (drain_mark[k] > completion && drain_mark[k] < window_end)
          window_end = drain_mark[k];
      for (int c = completion + 1; c < stim_words.size() && c < window_end; c++)
        if (stim_words[c][11]) begin
          window_end = c;
          break;
        end
      reads = 0;
      late_reads = 0;
      first_drained = -1;
      foreach (poll_value[i]) begin
        if (poll_raise[i] < drain_ack[command] || poll_ack[i] >= window_end)
          continue;
        judged[i] = 1'b1;
        value = poll_value[i];
        reads++;
        if (poll_raise[i] >= settled)
          late_reads++;
        if (value[1] && first_drained < 0)
          first_drained = poll_raise[i];
        if (value[2] == value[1] || value[3] == value[1])
          fail($sformatf("STATUS 0x%0x read over cycles %0d to %0d, in the drain that the model completes at %0d: draining and in_flight must both be the inverse of drained",
                         value, poll_raise[i], poll_ack[i], completion));
        else if (value[1] && poll_ack[i] < last)
          fail($sformatf("STATUS 0x%0x read over cycles %0d to %0d has drained 1 before the last decision of the read left at %0d",
                         value, poll_raise[i], poll_ack[i], last));
        else if (!value[1] && poll_raise[i] >= settled && decisions == 0)
          fail($sformatf("STATUS 0x%0x read over cycles %0d to %0d has drained 0 after a drain command with nothing inside",
                         value, poll_raise[i], poll_ack[i]));
        else if (!value[1] && poll_raise[i] >= settled)
          fail($sformatf("STATUS 0x%0x read over cycles %0d to %0d has drained 0, %0d cycles after the last decision of the read left at %0d",
                         value, poll_raise[i], poll_ack[i], poll_raise[i] - last, last));
      end
      note($sformatf("drain completed by the model at cycle %0d: last decision at %0d, first read of drained 1 raised at %0d, %0d reads from the command, %0d from the bound",
                     completion, last, first_drained, reads, late_reads));
    end
  endfunction

  function automatic void check_polls();
    bit judged[$];
    int low;
    check_polls_by_decisions();
    if (!timeline_loaded)
      return;
    foreach (poll_value[i])
      judged.push_back(1'b0);
    check_completed_drains(judged);

    // outside those windows drained, draining and in_flight follow the model, late by the crossing or a command
    foreach (poll_value[i]) begin
      if (judged[i])
        continue;
      low = poll_raise[i] - STATUS_LAG;
      foreach (drain_mark[k])
        if (drain_mark[k] <= poll_ack[i] && drain_ack[k] >= poll_raise[i] && drain_mark[k] - 1 < low)
          low = drain_mark[k] - 1;
      for (int b = 1; b < 4; b++)
        if (!timeline_allows(low, poll_ack[i], b, poll_value[i][b])) begin
          fail($sformatf("STATUS 0x%0x read over cycles %0d to %0d, the model has 0x%0x at %0d and 0x%0x at %0d",
                         poll_value[i], poll_raise[i], poll_ack[i], timeline_at(low) & 15, low,
                         timeline_at(poll_ack[i]) & 15, poll_ack[i]));
          break;
        end
    end
  endfunction

  task automatic clear_polls();
    poll_raise.delete();
    poll_ack.delete();
    poll_value.delete();
    poll_samples.delete();
    poll_decisions.delete();
    drain_mark.delete();
    drain_ack.delete();
  endtask

  // whole case
  task automatic run_case(input string name, input bit polled);
    start_case(name);
    clear_polls();
    read_timeline({"tests/cases/tb_status/", name, ".txt"});
    watchdog_ns = $realtime + (stim_words.size() + DECISION_TIMEOUT + 3 * EXTRA_WINDOW) * period_ns + 1.0e5;
    open_decisions(DEC_EXACT);
    stim_base = rd_rises + 1;
    if (polled) begin
      poll_on = 1'b1;
      fork
        poller();
      join_none
    end
    play(0, stim_words.size());
    drive_idle();
    wait_decisions(EXTRA_WINDOW);
    poll_on = 1'b0;
    while (poll_busy || port_busy)
      @(negedge clk_cfg);
    end_status(name);
    check_polls();
    if (first_dec_cycle >= 0)
      $display("FIGURE cycles %0d", last_dec_cycle + 1);
    note($sformatf("%s: %0d decisions checked, first at cycle %0d, last at %0d, %0d status reads", name, dec_index,
                   first_dec_cycle, last_dec_cycle, poll_value.size()));
    close_decisions();
    timeline_loaded = 1'b0;
  endtask

  // output rate over the longest run of valid input, from the first decision on
  task automatic workload_figures();
    int run_start;
    int run_length;
    int best_start;
    int best_length;
    int low;
    int count;
    best_start = 0;
    best_length = 0;
    run_length = 0;
    run_start = 0;
    foreach (stim_words[i]) begin
      if (stim_words[i][11]) begin
        if (run_length == 0)
          run_start = i;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else begin
        run_length = 0;
      end
    end
    low = first_dec_cycle > best_start ? first_dec_cycle : best_start;
    if (first_dec_cycle < 0 || low >= best_start + best_length - 1000) begin
      fail("workload: no steady window of 1000 cycles of valid input after the first decision");
      return;
    end
    count = 0;
    foreach (dec_cycles[i])
      if (dec_cycles[i] >= low && dec_cycles[i] < best_start + best_length)
        count++;
    $display("FIGURE symbols_per_kcycle %0d", (1000 * count + (best_start + best_length - low) / 2) / (best_start + best_length - low));
    note($sformatf("workload: %0d decisions over cycles %0d to %0d", count, low, best_start + best_length - 1));
    $display("FIGURE steady_from_ns %0.0f", rd_phase + (stim_base + low) * period_ns);
    $display("FIGURE steady_to_ns %0.0f", rd_phase + (stim_base + best_start + best_length) * period_ns);
  endtask

  // tests

  task automatic test_workload();
    run_case("workload", 1'b0);
    workload_figures();
  endtask

  task automatic test_idle();
    logic [31:0] value;
    int i;
    run_case("idle", 1'b0);
    $display("FIGURE idle_from_ns %0.0f", rd_phase + stim_base * period_ns);
    open_decisions(DEC_EXACT);
    expected_list.delete();
    for (i = 0; i < 4; i++) begin
      repeat (400)
        @(negedge clk_rd);
      reg_expect(ADDR_STATUS, 32'd0, "idle");
      reg_expect(ADDR_ID, ID_VALUE, "idle");
    end
    reg_expect(ADDR_ROT_COUNT, 32'd0, "idle");
    if (dec_total != 0)
      fail($sformatf("idle: %0d decisions without samples", dec_total));
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    close_decisions();
  endtask

  task automatic test_roterr();
    logic [31:0] value;
    run_case("roterr", 1'b1);
    reg_write(ADDR_CMD, 32'h2);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("roterr: STATUS 0x%0x after CMD.clear, rot_err must be 0", value));
  endtask

  task automatic test_drain();
    double_drain = 1'b1;
    run_case("drain_mid", 1'b1);
    double_drain = 1'b0;
  endtask

  // settings transfers cut by a reset

  logic [9:0] ctrl_old_list[$];
  logic [9:0] ctrl_new_list[$];
  logic [31:0] ctrl_old = 32'd0;
  logic [31:0] ctrl_new = 32'd0;

  task automatic load_ctrl_case();
    load_case("tb_ctrl");
    ctrl_old = meta_int("ctrl_old");
    ctrl_new = meta_int("ctrl_new");
    ctrl_old_list = expected_list;
    void'(read_decisions("tests/cases/tb_ctrl/expected_new.hex", 1'b1, ctrl_new_list));
  endtask

  // plays the tb_ctrl stimulus against one list, or against either of two
  task automatic play_ctrl(input logic [9:0] first[$], input logic [9:0] second[$], input bit either,
                           input string why, output int which);
    expected_list = first;
    other_list = second;
    open_decisions(either ? DEC_EITHER : DEC_EXACT);
    stim_base = rd_rises + 1;
    play(0, stim_words.size());
    drive_idle();
    wait_decisions(SHORT_EXTRA_WINDOW);
    which = 1;
    if (either)
      check_either(why, which);
    else if (dec_index != expected_list.size())
      fail($sformatf("%s: %0d decisions, expected %0d", why, dec_index, expected_list.size()));
    open_decisions(DEC_CLOSED);
  endtask

  function automatic int sweep_points(int cfg_cycles);
    return $rtoi($ceil(cfg_cycles * CFG_PERIOD / period_ns)) + 1;
  endfunction

  // rst_rd_n in each clk_rd cycle of a CTRL write
  task automatic sweep_rd_reset_settings();
    logic [31:0] unused;
    logic [31:0] value;
    int points;
    int which;
    real raised;
    real target;
    load_ctrl_case();
    start_case("tb_ctrl");
    points = sweep_points(SETTINGS_CFG_CYCLES + 2);
    watchdog_ns = $realtime + points * (stim_words.size() + 2000) * period_ns + 1.0e5;
    for (int k = 0; k < points; k++) begin
      value = k % 2 == 0 ? ctrl_new : ctrl_old;
      @(negedge clk_cfg);
      #0.2;
      raised = $realtime;
      fork
        reg_access(1'b1, ADDR_CTRL, value, unused, 1'b1, -1);
      join_none
      target = raised + k * period_ns + period_ns / 2.0;
      #(target - $realtime);
      rd_reset_pulse();
      wait_ready($sformatf("rst_rd_n %0d clk_rd cycles into a CTRL write", k), 1'b1);
      while (port_busy)
        @(negedge clk_cfg);
      repeat (SETTINGS_CFG_CYCLES + 2)
        @(negedge clk_cfg);
      play_ctrl(k % 2 == 0 ? ctrl_new_list : ctrl_old_list, k % 2 == 0 ? ctrl_old_list : ctrl_new_list, 1'b0,
                $sformatf("rst_rd_n %0d clk_rd cycles into a CTRL write of 0x%03x", k, value), which);
    end
    note($sformatf("rst_rd_n swept over %0d clk_rd cycles of a CTRL write", points));
  endtask

  // rst_cfg_n in each clk_rd cycle of a CTRL write
  task automatic sweep_cfg_reset_settings();
    logic [31:0] unused;
    logic [31:0] value;
    int points;
    int which;
    int olds;
    int news;
    real raised;
    real target;
    real sampled;
    load_ctrl_case();
    start_case("tb_ctrl");
    points = sweep_points(SETTINGS_CFG_CYCLES + 2);
    watchdog_ns = $realtime + points * (stim_words.size() + 2500) * period_ns + 1.0e5;
    olds = 0;
    news = 0;
    for (int k = 0; k < points; k++) begin
      if (k > 0) begin
        rd_reset_begin();
        reg_access(1'b1, ADDR_CTRL, ctrl_old, unused, 1'b0, -1);
        rd_reset_end();
        wait_ready("fresh start of the rst_cfg_n sweep", 1'b1);
      end
      @(negedge clk_cfg);
      #0.2;
      raised = $realtime;
      sampled = next_rise(raised, cfg_phase, CFG_PERIOD);
      fork
        cfg_xfer_quiet(1'b1, ADDR_CTRL, ctrl_new);
      join_none
      target = raised + k * period_ns + period_ns / 2.0;
      #(target - $realtime);
      cfg_reset_begin();
      cfg_reset_end();
      reg_access(1'b0, ADDR_CTRL, 32'd0, value, 1'b1, -4);
      if (value !== CTRL_RESET)
        fail($sformatf("CTRL read 0x%08x right after rst_cfg_n, expected the reset value", value));
      while (port_busy)
        @(negedge clk_cfg);
      repeat (SETTINGS_CFG_CYCLES + 2)
        @(negedge clk_cfg);
      play_ctrl(ctrl_old_list, ctrl_new_list, 1'b1,
                $sformatf("rst_cfg_n %0d clk_rd cycles into a CTRL write", k), which);
      if (which == 1)
        olds++;
      if (which == 2)
        news++;
      if (which == 1 && target > sampled + (SETTINGS_CFG_CYCLES + 1) * CFG_PERIOD)
        fail($sformatf("rst_cfg_n %0d clk_rd cycles into a CTRL write: old settings although the write had taken effect", k));
      if (which == 2 && target < sampled)
        fail($sformatf("rst_cfg_n %0d clk_rd cycles into a CTRL write: new settings from a request never sampled", k));
    end
    note($sformatf("rst_cfg_n swept over %0d clk_rd cycles of a CTRL write: %0d kept the old value, %0d took the new",
                   points, olds, news));
  endtask

  // a transfer that a reset may abandon
  task automatic cfg_xfer_quiet(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int latency;
    bit acked;
    cfg_xfer(write, address, data, rdata, latency, acked, 1'b1, XFER_WAIT_MAX);
    if (acked && is_fast(write, address) && latency != FAST_LATENCY)
      fail($sformatf("%s acknowledged after %0d clk_cfg cycles, expected %0d", reg_name(address), latency, FAST_LATENCY));
  endtask

  // mid-traffic rst_rd_n, then the second part from a fresh start
  task automatic mid_traffic_reset(input string name, input bit both, input int cut);
    int prefix;
    watchdog_ns = $realtime + (stim_words.size() + 20000) * period_ns + 1.0e5;
    open_decisions(DEC_PREFIX);
    stim_base = rd_rises + 1;
    play(0, cut);
    junk_on = 1'b1;
    junk_no_beam0 = 1'b0;
    fork
      junk_samples();
    join_none
    wait_off_edge();
    rd_reset_begin();
    if (both)
      cfg_reset_begin();
    prefix = dec_index;
    load_part(name, 2);
    open_decisions(DEC_EXACT);
    if (both)
      fork
        rd_reset_end();
        cfg_reset_end();
      join
    else
      rd_reset_end();
    note($sformatf("%s: %0d decisions before the reset at cycle %0d were a prefix of expected.hex", name, prefix, cut));
    junk_no_beam0 = 1'b1;
    wait_ready($sformatf("%s after the mid-traffic reset", name), 1'b1);
    reg_expect(ADDR_ROT_COUNT, 32'd0, $sformatf("%s after the mid-traffic reset", name));
    junk_on = 1'b0;
    repeat (4)
      @(negedge clk_rd);
    stim_base = rd_rises + 1;
    play(0, stim_words.size());
    drive_idle();
    wait_decisions(EXTRA_WINDOW);
    end_status(name);
    note($sformatf("%s: %0d decisions of the second part checked", name, dec_index));
    open_decisions(DEC_CLOSED);
  endtask

  task automatic test_reset_rd();
    start_case("reset");
    mid_traffic_reset("reset", 1'b0, stim_words.size() - 8 - draw(16));
    sweep_rd_reset_settings();
  endtask

  // rst_cfg_n alone in mid-traffic
  task automatic cfg_reset_midway(input int cut);
    logic [31:0] value;
    wait (stim_position >= cut);
    while (port_busy)
      @(negedge clk_cfg);
    cfg_reset_begin();
    cfg_reset_end();
    reg_access(1'b0, ADDR_CTRL, 32'd0, value, 1'b1, -4);
    if (value !== CTRL_RESET)
      fail($sformatf("CTRL 0x%08x after a mid-traffic rst_cfg_n, expected the reset value", value));
    reg_expect(ADDR_ID, ID_VALUE, "after a mid-traffic rst_cfg_n");
    note($sformatf("rst_cfg_n at cycle %0d", cut));
  endtask

  task automatic test_reset_cfg();
    int cut;
    start_case("weight");
    watchdog_ns = $realtime + (stim_words.size() + DECISION_TIMEOUT + 3 * EXTRA_WINDOW) * period_ns + 1.0e5;
    cut = 1200 + draw(64);
    open_decisions(DEC_EXACT);
    stim_base = rd_rises + 1;
    fork
      cfg_reset_midway(cut);
    join_none
    play(0, stim_words.size());
    drive_idle();
    wait_decisions(EXTRA_WINDOW);
    end_status("weight");
    note($sformatf("weight: %0d decisions across a mid-traffic rst_cfg_n", dec_index));
    open_decisions(DEC_CLOSED);
    sweep_cfg_reset_settings();
  endtask

  // starting status of the sweeps
  task automatic make_status(input bit with_rotations);
    for (int r = 0; r < (with_rotations ? 2 : 0); r++)
      for (int b = 0; b < 8; b++) begin
        @(negedge clk_rd);
        #0.2;
        smp_valid = 1'b1;
        smp_beam = b;
        smp_data = draw(256);
      end
    for (int i = 0; i < 3; i++) begin
      @(negedge clk_rd);
      #0.2;
      smp_valid = 1'b1;
      smp_beam = i == 2 ? 3'd5 : i;
      smp_data = draw(256);
    end
    drive_idle();
    repeat (STATUS_LAG)
      @(negedge clk_rd);
  endtask

  task automatic fresh_status(input bit with_rotations, input logic [31:0] expect_status);
    rd_reset_pulse();
    wait_ready("fresh start of a sweep", 1'b1);
    make_status(with_rotations);
    reg_expect(ADDR_STATUS, expect_status, "status made for a sweep");
  endtask

  // STATUS reads and CMD writes cut by each reset in each clk_rd cycle
  task automatic sweep_status_and_command();
    logic [31:0] value;
    logic [31:0] data;
    int reference;
    int points;
    int latency;
    bit acked;
    real raised;
    int olds;
    open_decisions(DEC_CLOSED);

    // reference latency of a STATUS read
    fresh_status(1'b1, 32'h9);
    cfg_xfer(1'b0, ADDR_STATUS, 32'd0, value, reference, acked, 1'b0, XFER_WAIT_MAX);
    points = sweep_points(reference + 3);
    note($sformatf("STATUS read takes %0d clk_cfg cycles, swept over %0d clk_rd cycles", reference, points));
    watchdog_ns = $realtime + 4 * points * 2000 * period_ns + 1.0e5;

    // rst_rd_n during a STATUS read
    olds = 0;
    for (int k = 0; k < points; k++) begin
      if (k > 0)
        fresh_status(1'b1, 32'h9);
      @(negedge clk_cfg);
      #0.2;
      raised = $realtime;
      fork
        begin
          cfg_xfer(1'b0, ADDR_STATUS, 32'd0, data, latency, acked, 1'b1, XFER_WAIT_MAX);
          if (!acked)
            fail("STATUS read abandoned by rst_rd_n");
          else if (data !== 32'h9 && data !== 32'h0)
            fail($sformatf("STATUS read cut by rst_rd_n at clk_rd cycle %0d returned 0x%0x, neither the old 0x9 nor the reset value",
                           k, data));
          else if (data === 32'h9)
            olds++;
        end
      join_none
      #(raised + k * period_ns + period_ns / 2.0 - $realtime);
      rd_reset_pulse();
      while (port_busy)
        @(negedge clk_cfg);
      wait_ready($sformatf("rst_rd_n %0d clk_rd cycles into a STATUS read", k), 1'b1);
    end
    note($sformatf("rst_rd_n swept over %0d clk_rd cycles of a STATUS read, %0d returned the old value", points, olds));

    // rst_cfg_n during a STATUS read
    fresh_status(1'b1, 32'h9);
    for (int k = 0; k < points; k++) begin
      @(negedge clk_cfg);
      #0.2;
      raised = $realtime;
      fork
        cfg_xfer_quiet(1'b0, ADDR_STATUS, 32'd0);
      join_none
      #(raised + k * period_ns + period_ns / 2.0 - $realtime);
      cfg_reset_pulse();
      reg_access(1'b0, ADDR_STATUS, 32'd0, value, 1'b1, -3);
      if (value !== 32'h9)
        fail($sformatf("STATUS 0x%0x after rst_cfg_n cut a STATUS read at clk_rd cycle %0d, expected 0x9", value, k));
    end
    note($sformatf("rst_cfg_n swept over %0d clk_rd cycles of a STATUS read", points));

    // rst_rd_n during a CMD write of clear and drain
    for (int k = 0; k < points; k++) begin
      fresh_status(1'b0, 32'h1);
      @(negedge clk_cfg);
      #0.2;
      raised = $realtime;
      fork
        begin
          cfg_xfer(1'b1, ADDR_CMD, 32'h3, data, latency, acked, 1'b1, XFER_WAIT_MAX);
          if (!acked)
            fail("CMD write abandoned by rst_rd_n");
        end
      join_none
      #(raised + k * period_ns + period_ns / 2.0 - $realtime);
      rd_reset_pulse();
      while (port_busy)
        @(negedge clk_cfg);
      reg_read(ADDR_STATUS, value);
      if (value !== 32'h0 && value !== 32'h2)
        fail($sformatf("STATUS 0x%0x after rst_rd_n cut a CMD write of 3 at clk_rd cycle %0d, expected 0 or 0x2", value, k));
    end
    note($sformatf("rst_rd_n swept over %0d clk_rd cycles of a CMD write", points));

    // rst_cfg_n during a CMD write of clear and drain
    olds = 0;
    for (int k = 0; k < points; k++) begin
      fresh_status(1'b0, 32'h1);
      @(negedge clk_cfg);
      #0.2;
      raised = $realtime;
      fork
        cfg_xfer_quiet(1'b1, ADDR_CMD, 32'h3);
      join_none
      #(raised + k * period_ns + period_ns / 2.0 - $realtime);
      cfg_reset_pulse();
      reg_access(1'b0, ADDR_STATUS, 32'd0, value, 1'b1, -3);
      if (value !== 32'h1 && value !== 32'h2)
        fail($sformatf("STATUS 0x%0x after rst_cfg_n cut a CMD write of 3 at clk_rd cycle %0d: the command was torn", value, k));
      if (value === 32'h1)
        olds++;
    end
    note($sformatf("rst_cfg_n swept over %0d clk_rd cycles of a CMD write, %0d dropped the command", points, olds));
  endtask

  task automatic test_reset_both();
    logic [31:0] unused;

    // power-on with both resets at their minimum lengths
    wait_off_edge();
    both_reset_pulse();
    wait_ready("power-on with both resets at their minimum", 1'b1);
    reg_expect(ADDR_CTRL, CTRL_RESET, "power-on with both resets at their minimum");

    // both together in mid-traffic, the second part on the defaults
    start_case("tb_both");
    mid_traffic_reset("tb_both", 1'b1, stim_words.size() - 4 - draw(8));
    sweep_status_and_command();
  endtask

  // register tests

  function automatic logic [31:0] reset_value(logic [11:0] address);
    logic [11:0] a;
    a = word_address(address);
    if (a == ADDR_ID)
      return ID_VALUE;
    if (a == ADDR_CTRL)
      return CTRL_RESET;
    if (a == ADDR_EQ_SEED + 4 * 3)
      return 32'h40;
    return 32'd0;
  endfunction

  function automatic logic [31:0] writable_bits(logic [11:0] address);
    logic [11:0] a;
    a = word_address(address);
    if (a == ADDR_CTRL)
      return CTRL_BITS;
    if (a >= ADDR_EQ_SEED && a < ADDR_EQ_SEED + 4 * EQ_SEEDS)
      return EQ_SEED_BITS;
    if (a >= ADDR_IC_SEED && a < ADDR_IC_SEED + 4 * IC_SEEDS)
      return IC_SEED_BITS;
    return 32'd0;
  endfunction

  localparam logic [11:0] UNUSED[22] = '{12'h014, 12'h018, 12'h020, 12'h03C, 12'h06C, 12'h070, 12'h07C, 12'h098,
                                         12'h09C, 12'h0C0, 12'h100, 12'h104, 12'h200, 12'h400, 12'h404, 12'h440,
                                         12'h480, 12'h800, 12'h804, 12'h80C, 12'h840, 12'hFFC};

  logic [11:0] rw_addresses[$];
  logic [11:0] unused_addresses[$];

  task automatic list_addresses();
    rw_addresses.delete();
    rw_addresses.push_back(ADDR_CTRL);
    for (int i = 0; i < EQ_SEEDS; i++)
      rw_addresses.push_back(ADDR_EQ_SEED + 4 * i);
    for (int i = 0; i < IC_SEEDS; i++)
      rw_addresses.push_back(ADDR_IC_SEED + 4 * i);
    unused_addresses.delete();
    foreach (UNUSED[i])
      unused_addresses.push_back(UNUSED[i]);
  endtask

  task automatic check_all_registers(input logic [31:0] expect_rw[$], input string why);
    foreach (rw_addresses[i])
      reg_expect(rw_addresses[i], expect_rw[i], why);
    reg_expect(ADDR_ID, ID_VALUE, why);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] shadow[$];
    logic [31:0] unused;
    int latency;
    bit acked;
    int which;
    int start;
    list_addresses();
    watchdog_ns = 2.0e6;

    // reset values, read while rst_rd_n is still low
    wait_off_edge();
    rd_reset_begin();
    cfg_reset_begin();
    cfg_reset_end();
    reg_access(1'b0, ADDR_ID, 32'd0, value, 1'b1, -4);
    if (value !== ID_VALUE)
      fail($sformatf("ID 0x%08x in the first access after rst_cfg_n", value));
    shadow.delete();
    foreach (rw_addresses[i])
      shadow.push_back(reset_value(rw_addresses[i]));
    check_all_registers(shadow, "reset value while rst_rd_n is low");

    // a STATUS read during rst_rd_n waits for the datapath
    start = cfg_rises;
    fork
      begin
        logic [31:0] status;
        reg_access(1'b0, ADDR_STATUS, 32'd0, status, 1'b0, -2);
        if (rst_rd_n !== 1'b1 || cfg_rises < rd_release_cfg)
          fail("STATUS read acknowledged while rst_rd_n is low");
        if (status !== 32'd0)
          fail($sformatf("STATUS read during rst_rd_n returned 0x%08x, expected the reset value", status));
      end
    join_none
    repeat (30)
      @(negedge clk_cfg);
    rd_reset_end();
    while (port_busy)
      @(negedge clk_cfg);
    repeat (4)
      @(negedge clk_rd);
    reg_expect(ADDR_STATUS, 32'd0, "reset value");
    reg_expect(ADDR_ROT_COUNT, 32'd0, "reset value");
    reg_access(1'b0, ADDR_CMD, 32'd0, value, 1'b0, -1);
    note($sformatf("CMD reads 0x%08x", value));

    // every writable bit both ways, with a value of its own in each register
    for (int p = 0; p < 5; p++) begin
      foreach (rw_addresses[i]) begin
        case (p)
          0: pattern = 32'hFFFF_FFFF;
          1: pattern = 32'h0000_0000;
          2: pattern = 32'hAAAA_AAAA ^ (i << 1);
          3: pattern = 32'h5555_5555 ^ (i << 2);
          default: pattern = 32'h1234_5000 + 32'h11 * i;
        endcase
        reg_write(rw_addresses[i], pattern);
        shadow[i] = pattern & writable_bits(rw_addresses[i]);
      end
      check_all_registers(shadow, $sformatf("read-back of pattern set %0d", p));
    end

    // walking one through CTRL
    for (int b = 0; b < 32; b++) begin
      reg_write(ADDR_CTRL, 32'd1 << b);
      reg_expect(ADDR_CTRL, (32'd1 << b) & CTRL_BITS, $sformatf("walking one, bit %0d", b));
    end
    reg_write(ADDR_CTRL, shadow[0]);

    // address bits 1:0 are ignored
    reg_write(ADDR_CTRL | 12'h3, 32'h0000_0123);
    shadow[0] = 32'h123;
    reg_expect(ADDR_CTRL | 12'h1, 32'h123, "CTRL at byte address 0x005");
    reg_expect(ADDR_CTRL | 12'h2, 32'h123, "CTRL at byte address 0x006");
    reg_expect(ADDR_ID | 12'h3, ID_VALUE, "ID at byte address 0x003");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_ROT_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "after a write to ID");
    reg_expect(ADDR_STATUS, 32'd0, "after a write to STATUS");
    reg_expect(ADDR_ROT_COUNT, 32'd0, "after a write to ROT_COUNT");

    // unused addresses read 0 and ignore writes
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[i], 32'd0, "unused address");
    end
    check_all_registers(shadow, "after writes to unused addresses");
    reg_expect(ADDR_STATUS, 32'd0, "after writes to unused addresses");

    // cfg_we, cfg_addr and cfg_wdata are ignored while cfg_req is low
    while (port_busy)
      @(negedge clk_cfg);
    port_busy = 1'b1;
    start = cfg_acks;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk_cfg);
      #0.2;
      cfg_we = 1'b1;
      cfg_addr = i % 2 == 0 ? ADDR_CTRL : ADDR_CMD;
      cfg_wdata = (draw(65536) << 16) | draw(65536);
    end
    port_busy = 1'b0;
    if (cfg_acks != start)
      fail("cfg_ack while cfg_req was low");
    check_all_registers(shadow, "after inputs toggled with cfg_req low");
    reg_expect(ADDR_STATUS, 32'd0, "after inputs toggled with cfg_req low");

    // a request held high after its acknowledge starts no second transfer
    while (port_busy)
      @(negedge clk_cfg);
    port_busy = 1'b1;
    @(negedge clk_cfg);
    #0.2;
    start = cfg_acks;
    ack_flag = 1'b0;
    raise_rises = cfg_rises;
    xfer_outstanding = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = ADDR_IC_SEED;
    cfg_wdata = 32'h0000_0077;
    cfg_req = 1'b1;
    repeat (12)
      @(negedge clk_cfg);
    #0.2;
    if (cfg_acks != start + 1)
      fail($sformatf("request held high for 12 cycles gave %0d acknowledges, expected 1", cfg_acks - start));
    cfg_req = 1'b0;
    drop_rises = cfg_rises;
    xfer_outstanding = 1'b0;
    port_busy = 1'b0;
    shadow[1 + EQ_SEEDS] = 32'h77;
    reg_expect(ADDR_IC_SEED, 32'h77, "write with the request held high");

    // back-to-back transfers, one idle cycle apart, reads and writes mixed
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_EQ_SEED + 4 * i, 32'h100 + i);
      shadow[1 + i] = 32'h100 + i;
      reg_expect(ADDR_EQ_SEED + 4 * i, 32'h100 + i, "back-to-back");
      reg_expect(ADDR_STATUS, 32'd0, "back-to-back");
    end
    check_all_registers(shadow, "after back-to-back transfers");

    // rotations, ROT_COUNT, a break and CMD.clear
    for (int r = 0; r < 3; r++)
      for (int b = 0; b < 8; b++) begin
        @(negedge clk_rd);
        #0.2;
        smp_valid = 1'b1;
        smp_beam = b;
        smp_data = draw(256);
      end
    for (int b = 0; b < 4; b++) begin
      @(negedge clk_rd);
      #0.2;
      smp_valid = 1'b1;
      smp_beam = b;
      smp_data = draw(256);
    end
    @(negedge clk_rd);
    #0.2;
    smp_beam = 3'd6;
    drive_idle();
    repeat (STATUS_LAG)
      @(negedge clk_rd);
    reg_expect(ADDR_ROT_COUNT, 32'd3, "three whole rotations and a broken one");
    reg_expect(ADDR_STATUS, 32'h9, "rotations inside and a break");
    reg_write(ADDR_CMD, 32'h2);
    reg_expect(ADDR_STATUS, 32'h8, "right after CMD.clear");

    // CMD.clear while every sample breaks the rotation
    fork
      begin
        junk_on = 1'b1;
        while (junk_on) begin
          @(negedge clk_rd);
          #0.2;
          smp_valid = 1'b1;
          smp_beam = 3'd0;
          smp_data = draw(256);
        end
        smp_valid = 1'b0;
      end
    join_none
    repeat (4)
      @(negedge clk_cfg);
    reg_write(ADDR_CMD, 32'h2);
    repeat (4)
      @(negedge clk_rd);
    junk_on = 1'b0;
    repeat (STATUS_LAG)
      @(negedge clk_rd);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%0x after CMD.clear during constant rotation breaks, rot_err must stay 1", value));

    // two settings writes in a row
    load_ctrl_case();
    start_case("tb_ctrl");
    reg_write(ADDR_CTRL, CTRL_RESET);
    reg_write(ADDR_CTRL, ctrl_new);
    while (port_busy)
      @(negedge clk_cfg);
    repeat (SETTINGS_CFG_CYCLES + 2)
      @(negedge clk_cfg);
    watchdog_ns = $realtime + (stim_words.size() + 5000) * period_ns + 1.0e5;
    play_ctrl(ctrl_new_list, ctrl_old_list, 1'b0, "two CTRL writes in a row", which);

    // a seed written after the reset waits for the next one
    rd_reset_begin();
    reg_write(ADDR_CTRL, ctrl_old);
    rd_reset_end();
    wait_ready("CTRL written during rst_rd_n", 1'b1);
    reg_write(ADDR_EQ_SEED + 4 * 3, 32'h0);
    while (port_busy)
      @(negedge clk_cfg);
    repeat (SETTINGS_CFG_CYCLES + 2)
      @(negedge clk_cfg);
    play_ctrl(ctrl_old_list, ctrl_new_list, 1'b0, "seed written after the reset", which);
    rd_reset_begin();
    reg_write(ADDR_EQ_SEED + 4 * 3, 32'h40);
    rd_reset_end();
    wait_ready("seed restored during rst_rd_n", 1'b1);
    play_ctrl(ctrl_old_list, ctrl_new_list, 1'b0, "old CTRL after a reset", which);

    // a drain with nothing inside completes at once
    rd_reset_pulse();
    wait_ready("drain with nothing inside", 1'b1);
    reg_write(ADDR_CMD, 32'h1);
    reg_expect(ADDR_STATUS, 32'h2, "right after a drain with nothing inside");
    repeat (200)
      @(negedge clk_rd);
    reg_expect(ADDR_ROT_COUNT, 32'd0, "after a drain with nothing inside");
    note($sformatf("register port: slowest STATUS, ROT_COUNT or CMD transfer %0d clk_cfg cycles, first access after rst_cfg_n %0d",
                   max_slow_latency, first_after_cfg_reset_seen));

    count_while_flowing();
  endtask

  // ROT_COUNT read back to back while whole rotations flow
  real rotation_ends[$];
  bit rotations_flowing = 1'b0;

  function automatic int rotations_by(real t);
    int count;
    count = 0;
    foreach (rotation_ends[i])
      if (rotation_ends[i] <= t)
        count++;
    return count;
  endfunction

  task automatic count_while_flowing();
    logic [31:0] value;
    real raised;
    int low;
    int high;
    int reads;
    rd_reset_pulse();
    wait_ready("ROT_COUNT while rotations flow", 1'b1);
    rotation_ends.delete();
    rotations_flowing = 1'b1;
    fork
      begin
        for (int r = 0; r < ROT_COUNT_ROTATIONS; r++)
          for (int b = 0; b < 8; b++) begin
            @(negedge clk_rd);
            #0.2;
            smp_valid = 1'b1;
            smp_beam = b;
            smp_data = draw(256);
            if (b == 7)
              rotation_ends.push_back(next_rise($realtime, rd_phase, period_ns));
          end
        drive_idle();
        rotations_flowing = 1'b0;
      end
    join_none

    // the value is of the cycle in which clk_rd took the request, and its acknowledge then crosses
    // back through two clk_cfg stages, so no rotation finished in the last two clk_cfg periods counts
    reads = 0;
    while (rotations_flowing) begin
      raised = $realtime;
      reg_read(ADDR_ROT_COUNT, value);
      reads++;
      low = rotations_by(raised - STATUS_LAG * period_ns);
      high = rotations_by(ack_rise_ns - 2 * CFG_PERIOD);
      if (value < low || value > high)
        fail($sformatf("ROT_COUNT %0d while rotations flow, read from %0.1f ns to the acknowledge at %0.1f ns, expected %0d to %0d",
                       value, raised, ack_rise_ns, low, high));
    end
    reg_expect(ADDR_ROT_COUNT, ROT_COUNT_ROTATIONS, "after the rotations of the back-to-back reads");
    note($sformatf("%0d ROT_COUNT reads while %0d rotations flowed", reads, ROT_COUNT_ROTATIONS));
  endtask

  // run selection
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "gaps": run_case("gaps", 1'b1);
      "roterr": test_roterr();
      "drain": test_drain();
      "edges": run_case("edges", 1'b0);
      "clean": run_case("clean", 1'b0);
      "weight": begin
        run_case("weight", 1'b0);
        run_case("tb_tone", 1'b0);
      end
      "adapt": begin
        run_case("adapt", 1'b0);
        run_case("tb_saturate", 1'b0);
      end
      "regs": test_regs();
      "reset_rd": test_reset_rd();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  int rest_cycles = 0;

  initial begin
    string names[$];
    string part;
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    x_strict = $test$plusargs("xstrict");
    rd_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    rd_high_ps = rd_period_ps / 2;
    period_ns = rd_period_ps / 1000.0;
    random_state = 32'h5EED_0001 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    rd_phase = 0.55 + 0.113 * (seed % 7);
    cfg_phase = 3.1 + 1.37 * (seed % 11);
    note($sformatf("test %s seed %0d clk_rd %0.3f ns clk_cfg %0.1f ns", test_name, seed, period_ns, CFG_PERIOD));
    fork
      run_clk_rd();
      run_clk_cfg();
    join_none

    #1.0;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      note($sformatf("scenario %s", names[i]));
      run_test(names[i]);
    end
    // +rest_cycles=N keeps the inputs idle for N more clk_rd cycles at the end,
    // for the root-gate watch, which judges the block at rest
    if ($value$plusargs("rest_cycles=%d", rest_cycles)) begin
      drive_idle();
      repeat (rest_cycles)
        @(negedge clk_rd);
    end
    repeat (10)
      @(negedge clk_cfg);
    finish_run();
  end

endmodule
