set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(THREADS)

# routed base database at the ECO period
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
set ::env(CLK_RD_PERIOD) $::env(ECO_PERIOD)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
source $rc_script
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set round $::env(ECO_ROUND)
set base_instances 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} { incr base_instances }
}

proc slack_line {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "eco: round %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" $::round $label $setup $tns $hold]
  return [list $setup $tns $hold]
}
lassign [slack_line before] setup_before tns_before hold_before

# setup repair
# Repair runs only where the ECO period leaves less than the margin. Every
# existing cell is locked, so that only new and resized cells move.
set setup_margin 0.1
set touched 0
if {$setup_before < $setup_margin} {
  foreach inst [$block getInsts] { $inst setPlacementStatus LOCKED }
  set masters_before [dict create]
  foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr touched
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  filler_placement $fill_cells
  global_connect
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(OUT_DB)]_drc.rpt
  estimate_parasitics -global_routing
}
lassign [slack_line after] setup_after tns_after hold_after
puts [format "eco: round %s touched %d of %d instances (%.2f%%)" $round $touched $base_instances \
  [expr {100.0 * $touched / $base_instances}]]

set log [open $::env(ECO_LOG) a]
puts $log [format "%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%d,%d" $round $::env(ECO_PERIOD) \
  $setup_before $tns_before $setup_after $tns_after $hold_after $touched $base_instances]
close $log

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
