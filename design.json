{
  "top": "og2deq",
  "files": [
    "rtl/og2deq_sync.v",
    "rtl/og2deq_reset_sync.v",
    "rtl/og2deq_clock_gate.v",
    "rtl/og2deq_sram.v",
    "rtl/og2deq_regs_cfg.v",
    "rtl/og2deq_settings_cross.v",
    "rtl/og2deq_command_cross.v",
    "rtl/og2deq_status_cross.v",
    "rtl/og2deq_regs.v",
    "rtl/og2deq_intake.v",
    "rtl/og2deq_eq_fir.v",
    "rtl/og2deq_eq_lms.v",
    "rtl/og2deq_eq_ring.v",
    "rtl/og2deq_eq_slicer.v",
    "rtl/og2deq_equalizer.v",
    "rtl/og2deq_slot_timer.v",
    "rtl/og2deq_branch_metric.v",
    "rtl/og2deq_acs_forward.v",
    "rtl/og2deq_acs_backward.v",
    "rtl/og2deq_end_state.v",
    "rtl/og2deq_lifo.v",
    "rtl/og2deq_canceller.v",
    "rtl/og2deq_canceller_lms.v",
    "rtl/og2deq_soft_window.v",
    "rtl/og2deq_soft_reader.v",
    "rtl/og2deq_window_reader.v",
    "rtl/og2deq_forward.v",
    "rtl/og2deq_acquisition.v",
    "rtl/og2deq_llr.v",
    "rtl/og2deq_backward.v",
    "rtl/og2deq_lane_sequencer.v",
    "rtl/og2deq_lane_writer.v",
    "rtl/og2deq_lane.v",
    "rtl/og2deq_soft_store.v",
    "rtl/og2deq_output.v",
    "rtl/og2deq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rd",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_rd_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "og2deq_tb",
    "files": [
      "tb/og2deq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=gaps",
      "+test=roterr",
      "+test=drain",
      "+test=edges+clean",
      "+test=weight",
      "+test=adapt",
      "+test=regs",
      "+test=reset_rd +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_cfg +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/og2deq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
