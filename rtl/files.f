rtl/og2deq_sync.v
rtl/og2deq_reset_sync.v
rtl/og2deq_clock_gate.v
rtl/og2deq_sram.v
rtl/og2deq_regs_cfg.v
rtl/og2deq_settings_cross.v
rtl/og2deq_command_cross.v
rtl/og2deq_status_cross.v
rtl/og2deq_regs.v
rtl/og2deq_intake.v
rtl/og2deq_eq_fir.v
rtl/og2deq_eq_lms.v
rtl/og2deq_eq_ring.v
rtl/og2deq_eq_slicer.v
rtl/og2deq_equalizer.v
rtl/og2deq_slot_timer.v
rtl/og2deq_branch_metric.v
rtl/og2deq_acs_forward.v
rtl/og2deq_acs_backward.v
rtl/og2deq_end_state.v
rtl/og2deq_lifo.v
rtl/og2deq_canceller.v
rtl/og2deq_canceller_lms.v
rtl/og2deq_soft_window.v
rtl/og2deq_soft_reader.v
rtl/og2deq_window_reader.v
rtl/og2deq_forward.v
rtl/og2deq_acquisition.v
rtl/og2deq_llr.v
rtl/og2deq_backward.v
rtl/og2deq_lane_sequencer.v
rtl/og2deq_lane_writer.v
rtl/og2deq_lane.v
rtl/og2deq_soft_store.v
rtl/og2deq_output.v
rtl/og2deq.v
