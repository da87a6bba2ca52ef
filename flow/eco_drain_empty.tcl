set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_common.tcl]
set_thread_count $::env(THREADS)

# routed drain round of the base or of the 170 MHz grade, at its period
eco_open [info script]

proc intake_register {name} {
  return [find_register "u_intake\\.$name\\\$_\\w+"]
}

proc intake_output {name near} {
  return [tap [pin_net [intake_register $name] Q] $near]
}

eco_begin

# drain with nothing real inside
# The window count stays at 0 instead of wrapping to 15, and padding stops
# where the wrap would have left it running. With LANES = 3 a reload gives 6
# or 5, so the old next count has bit 3 set at a count of 0 only on the wrap.
# The new stop is the old one or'ed with the wrap.
set near [register_centre {u_intake\.windows_left\[0\]\$_\w+}]
foreach bit {0 1 2 3} {
  set count($bit) [intake_output "windows_left\\\[$bit\\\]" $near]
  set count_register($bit) [intake_register "windows_left\\\[$bit\\\]"]
  set count_old($bit) [pin_net $count_register($bit) D]
}
set zero [add_net eco_empty_count_zero]
set wrap [add_net eco_empty_wrap]
add_cell sg13g2_nor4_1 eco_empty_count_zero_nor [list A $count(0) B $count(1) C $count(2) D $count(3) Y $zero]
add_cell sg13g2_and2_2 eco_empty_wrap_and [list A $zero B $count_old(3) X $wrap]
foreach bit {0 1 2 3} {
  set count_new($bit) [add_net eco_empty_windows_next_$bit]
  add_cell sg13g2_nor2b_1 eco_empty_windows_next_${bit}_nor [list A $wrap B_N $count_old($bit) Y $count_new($bit)]
  reconnect [$count_register($bit) findITerm D] $count_new($bit)
}

# armed, padded and finishing with the new stop
set armed_register [intake_register armed]
set padded_register [intake_register padded]
set finishing_register [intake_register finishing]
set armed_old [pin_net $armed_register D]
set padded_old [pin_net $padded_register D]
set finishing_old [pin_net $finishing_register D]
set near [register_centre {u_intake\.armed\$_\w+}]
set armed [intake_output armed $near]
set padded [intake_output padded $near]
set finishing [intake_output finishing $near]
set armed_new [add_net eco_empty_armed_next]
set padded_new [add_net eco_empty_padded_next]
set finishing_new [add_net eco_empty_finishing_next]
add_cell sg13g2_nor2b_1 eco_empty_armed_next_nor [list A $wrap B_N $armed_old Y $armed_new]
add_cell sg13g2_mux2_1 eco_empty_padded_next_mux [list A0 $padded_old A1 $padded S $wrap X $padded_new]
add_cell sg13g2_or2_1 eco_empty_finishing_next_or [list A $finishing_old B $wrap X $finishing_new]
reconnect [$armed_register findITerm D] $armed_new
reconnect [$padded_register findITerm D] $padded_new
reconnect [$finishing_register findITerm D] $finishing_new

# real_seen clears only when a drain completes
# The old next state is stop ? 0 : real_pass | starts & finishing | real_seen,
# so (old & ~(starts & finishing) | real_seen) & ~completes gives the new one,
# with completes = finishing & quiet & ~starts. The old next state comes late
# and passes one cell. starts is the drain round's. settle's registers reset
# to 31 on reset-only cells, so they hold the inverted count.
set seen_register [intake_register real_seen]
set seen_old [pin_net $seen_register D]
set near [register_centre {u_intake\.real_seen\$_\w+}]
set seen [intake_output real_seen $near]
set starts_net [$::block findNet eco_drain_starts]
if {$starts_net eq "NULL"} { error "no net eco_drain_starts: the drain round must come first" }
set starts [tap $starts_net $near]
foreach bit {0 1 2 3 4} {
  set settle($bit) [intake_output "settle\\\[$bit\\\]" $near]
}
set settle_low [add_net eco_empty_settle_low]
set quiet [add_net eco_empty_quiet]
set start_or_quiet [add_net eco_empty_start_or_quiet]
set keep_old [add_net eco_empty_keep_old]
set quiet_finishing [add_net eco_empty_quiet_finishing]
set completes [add_net eco_empty_completes]
set keep_seen [add_net eco_empty_keep_seen]
set seen_new [add_net eco_empty_real_seen_next]
add_cell sg13g2_nor4_1 eco_empty_settle_low_nor [list A $settle(0) B $settle(1) C $settle(2) D $settle(3) Y $settle_low]
add_cell sg13g2_nor2b_1 eco_empty_quiet_nor [list A $settle(4) B_N $settle_low Y $quiet]
add_cell sg13g2_or2_1 eco_empty_start_or_quiet_or [list A $starts B $quiet X $start_or_quiet]
add_cell sg13g2_nand2_1 eco_empty_keep_old_nand [list A $finishing B $start_or_quiet Y $keep_old]
add_cell sg13g2_and2_1 eco_empty_quiet_finishing_and [list A $finishing B $quiet X $quiet_finishing]
add_cell sg13g2_nor2b_1 eco_empty_completes_nor [list A $starts B_N $quiet_finishing Y $completes]
add_cell sg13g2_nor2b_1 eco_empty_keep_seen_nor [list A $completes B_N $seen Y $keep_seen]
add_cell sg13g2_a21o_1 eco_empty_real_seen_next_or [list A1 $seen_old A2 $keep_old B1 $keep_seen X $seen_new]
reconnect [$seen_register findITerm D] $seen_new
global_connect

# placement on free sites, as in the drain round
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
