package og2deq_root_gate_state;

  localparam int EQUALIZER = 0;
  localparam int LANE = 1;
  localparam int STORE = 2;
  localparam int OUTPUT = 3;

  // clk_rd cycles at rest, -1 before the first edge
  int rest = -1;
  int bound[4] = '{64, 300, 300, 160};
  int found[4] = '{0, 0, 0, 0};
  // judged rest periods and the latest fall in them
  int judged[4] = '{0, 0, 0, 0};
  int latest[4] = '{0, 0, 0, 0};
  // latest fall in any period that ended closed
  int closed_fall[4] = '{0, 0, 0, 0};
  int faults = 0;

  function automatic string unit_name(int unit);
    case (unit)
      EQUALIZER: return "equalizer";
      LANE: return "lane";
      STORE: return "soft-symbol store";
      default: return "output unit";
    endcase
  endfunction

endpackage

module og2deq_rest_watch (
  input clk_rd,
  input rst_rd_n,
  input rst_cfg_n,
  input smp_valid,
  input dec_valid,
  input cfg_req,
  input cfg_we
);

  import og2deq_root_gate_state::*;

  initial begin
    int value;
    if ($value$plusargs("root_gate_bound=%d", value))
      bound = '{value, value, value, value};
  end

  // a reset opens the gates at once, without waiting for an edge
  always @(posedge clk_rd or negedge rst_rd_n or negedge rst_cfg_n)
    if (rst_rd_n !== 1'b1 || rst_cfg_n !== 1'b1 || smp_valid !== 1'b0 || dec_valid !== 1'b0 || (cfg_req !== 1'b0 && cfg_we !== 1'b0))
      rest = 0;
    else
      rest = rest + 1;

  final begin
    if (found[EQUALIZER] != 1 || found[LANE] != 3 || found[STORE] != 2 || found[OUTPUT] != 1) begin
      faults++;
      $display("ROOT GATES FAIL: found %0d equalizer, %0d lane, %0d store and %0d output root gates, expected 1, 3, 2 and 1",
               found[EQUALIZER], found[LANE], found[STORE], found[OUTPUT]);
    end
    // a run that never rested long enough proves nothing
    foreach (judged[u])
      if (judged[u] < found[u]) begin
        faults++;
        $display("ROOT GATES FAIL: %0d rest periods of the %s judged for %0d gates, the run never rested longer than %0d clk_rd cycles",
                 judged[u], unit_name(u), found[u], bound[u]);
      end
    $display("ROOT GATES %s: rest periods judged %0d, %0d, %0d and %0d, latest fall after %0d, %0d, %0d and %0d clk_rd cycles (%0d, %0d, %0d and %0d in all periods that ended closed), bounds %0d, %0d, %0d and %0d (equalizer, lanes, stores, output unit), %0d faults",
             faults == 0 ? "PASS" : "FAIL", judged[0], judged[1], judged[2], judged[3],
             latest[0], latest[1], latest[2], latest[3], closed_fall[0], closed_fall[1], closed_fall[2], closed_fall[3],
             bound[0], bound[1], bound[2], bound[3], faults);
  end

endmodule

module og2deq_root_gate_watch (
  input clk,
  input enable
);

  import og2deq_root_gate_state::*;

  int unit = -1;
  string where;
  // rest count at the last open edge of this period
  int last_open = 0;
  int length = 0;
  bit reported = 1'b0;

  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  initial begin
    where = $sformatf("%m");
    where = where.substr(0, where.len() - 19);
    if (ends_with(where, ".u_cg_eq"))
      unit = EQUALIZER;
    else if (ends_with(where, ".u_lane.u_cg"))
      unit = LANE;
    else if (ends_with(where, ".u_ss.u_cg"))
      unit = STORE;
    else if (ends_with(where, ".u_out.u_cg"))
      unit = OUTPUT;
    if (unit >= 0)
      found[unit]++;
    else begin
      faults++;
      $display("ROOT GATES FAIL: %s is a root gate of no known unit", where);
    end
  end

  // judged once the period outlasts the bound, a fault reported once a period
  always @(negedge clk)
    if (rest == 0) begin
      if (unit >= 0 && length > last_open && last_open > closed_fall[unit])
        closed_fall[unit] = last_open;
      length = 0;
      last_open = 0;
      reported = 1'b0;
    end else if (rest > 0 && unit >= 0) begin
      length = rest;
      if (enable !== 1'b0)
        last_open = rest;
      if (rest == bound[unit] + 1) begin
        judged[unit]++;
        if (last_open > latest[unit])
          latest[unit] = last_open;
      end
      if (enable !== 1'b0 && rest > bound[unit]) begin
        if (rest > latest[unit])
          latest[unit] = rest;
        if (!reported) begin
          reported = 1'b1;
          faults++;
          $display("[%0.1f ns] ROOT GATES FAIL: %s (%s) enabled %0d clk_rd cycles after the block came to rest, at most %0d",
                   $realtime, where, unit_name(unit), rest, bound[unit]);
        end
      end
    end

endmodule

// Bound into the RTL only by the root-gate check. The sign-off bench must not
// reach inside the design, because it also runs on the netlists.
bind og2deq og2deq_rest_watch u_rest_watch (
  .clk_rd    (clk_rd),
  .rst_rd_n  (rst_rd_n),
  .rst_cfg_n (rst_cfg_n),
  .smp_valid (smp_valid),
  .dec_valid (dec_valid),
  .cfg_req   (cfg_req),
  .cfg_we    (cfg_we)
);

bind og2deq_clock_gate og2deq_root_gate_watch u_root_gate_watch (
  .clk    (clk),
  .enable (enable)
);
