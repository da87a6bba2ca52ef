set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set reports [file rootname $::env(OUT_DB)]

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "%s: %-4s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $stage $corner {*}$figures]
  }
}

proc count_lines {file pattern} {
  if {![file exists $file]} { error "$file was not written" }
  set stream [open $file]
  set count [llength [regexp -all -inline -line $pattern [read $stream]]]
  close $stream
  return $count
}

# input pin diodes
# Each input that reaches a gate gets a diode beside its pin, so that the SoC
# wire to the pin is protected whatever antenna figures the SoC router takes
# from the abstract.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "route: $diodes diodes at the input pins"
global_connect
detailed_placement
check_placement -verbose

# global routing
# Capacity is held back most on Metal2 and Metal3, which carry the pin escapes
# and the SRAM halos, so that detailed routing finds room there. Without
# -allow_congestion an overflow stops the stage here.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file ${reports}_congestion.rpt -verbose
puts "route: global routing ended without overflow"
estimate_parasitics -global_routing
report_corners "route: global"

# hold again on the routes' wires
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
estimate_parasitics -global_routing
report_corners "route: repaired"

# antennas, with a margin below the ratios for the kit's stricter deck
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# detailed routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc ${reports}_drc.rpt -verbose 1

# fill
# Only fill cells are placed, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fill_cells
global_connect
check_placement -verbose

# final wiring checks
drt::check_drc -output_file ${reports}_drc_final.rpt
set violations [count_lines ${reports}_drc_final.rpt {^\s*violation type}]
set antennas [check_antennas -report_file ${reports}_antennas.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing on extracted wires at both revisions' periods
extract_parasitics -ext_model_file $rcx_rules
write_spef ${reports}.spef
read_spef ${reports}.spef
report_clock_latency -clocks clk_rd -scenes slow -digits 3
foreach period $setup_periods {
  set ::env(CLK_RD_PERIOD) $period
  foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
  report_corners "route: clk_rd at $period ns"
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary
check_setup -verbose
