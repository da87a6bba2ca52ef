set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_common.tcl]
set_thread_count $::env(THREADS)

# routed release 1.3 base, or release 1.4's 170 MHz grade, at its period
eco_open [info script]

proc intake_output {name} {
  return [pin_net [find_register "u_intake\\.$name\\\$_\\w+"] Q]
}

eco_begin

# drain kept by a new read
# The intake's real_seen no longer clears when a read ends a drain, and it is
# set when a read starts while a drain finishes. With starts = in_valid &
# in_ready & (in_beam == 0), the new next state is the old one or'ed with
# starts & (finishing | armed & padded & real_seen), because a starting read
# never passes a rotation or stops a drain in the same cycle.
set real_seen [find_register {u_intake\.real_seen\$_\w+}]
set near [register_centre {u_intake\.real_seen\$_\w+}]
set next_old [pin_net $real_seen D]
foreach {key register} {valid in_valid ready in_ready beam0 {in_beam\[0\]} beam1 {in_beam\[1\]} beam2 {in_beam\[2\]}
    armed armed padded padded finishing finishing seen real_seen} {
  set output($key) [tap [intake_output $register] $near]
}
set beam_zero [add_net eco_drain_beam_zero]
set starts [add_net eco_drain_starts]
set ended [add_net eco_drain_ended]
set keep [add_net eco_drain_keep]
set next_new [add_net eco_drain_real_seen_next]
add_cell sg13g2_nor3_1 eco_drain_beam_zero_nor [list A $output(beam0) B $output(beam1) C $output(beam2) Y $beam_zero]
add_cell sg13g2_and3_1 eco_drain_starts_and [list A $output(valid) B $output(ready) C $beam_zero X $starts]
add_cell sg13g2_and3_1 eco_drain_ended_and [list A $output(armed) B $output(padded) C $output(seen) X $ended]
add_cell sg13g2_or2_1 eco_drain_keep_or [list A $output(finishing) B $ended X $keep]
add_cell sg13g2_a21o_1 eco_drain_next_or [list A1 $starts A2 $keep B1 $next_old X $next_new]
reconnect [$real_seen findITerm D] $next_new
global_connect

# placement on free sites, as in the functional round of release 1.2
foreach cell $added_cells { place_on_fill $cell {*}[pin_centre $cell] }

eco_legalize
eco_route
eco_figures
eco_touched
foreach cell $added_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -path_delay max -scenes slow -through [get_pins [$cell getName]/[[$iterm getMTerm] getName]] -format end
    }
  }
}
eco_close
