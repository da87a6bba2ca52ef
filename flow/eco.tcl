set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(THREADS)

# routed database at the ECO period
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
set ::env(CLK_RD_PERIOD) $::env(ECO_PERIOD)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
source $rc_script
set_propagated_clock [all_clocks]

# slack of the round's start on the extracted wires of each corner
# This runs in a session of its own, because parasitics read from a file are
# kept in place of those that the repair extracts later.
if {[info exists ::env(ECO_FIGURES)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  puts [format "figures %.3f %.3f %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  exit
}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set round $::env(ECO_ROUND)
set out_root [file rootname $::env(OUT_DB)]

proc is_fill {inst} {
  return [string match sg13g2_fill* [[$inst getMaster] getName]]
}

proc slack_figures {label} {
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: round %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" $::round $label $setup $tns $hold]
  return [list $setup $tns $hold]
}

proc count_lines {file pattern} {
  if {![file exists $file]} { error "$file was not written" }
  set stream [open $file]
  set count [llength [regexp -all -inline -line $pattern [read $stream]]]
  close $stream
  return $count
}

set base_instances 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} { incr base_instances }
}
set start [exec env ECO_FIGURES=1 [info nameofexecutable] -no_init -exit [info script] 2>@ stderr]
if {![regexp -line {^figures (\S+) (\S+) (\S+)$} $start -> setup_before tns_before hold_before]} {
  error "no slack figures of the start database"
}
puts [format "eco: round %s before, extracted: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" \
  $round $setup_before $tns_before $hold_before]

# Repair runs only where the period leaves less than the setup margin, or where
# hold fails, so that a round on a layout that meets its period changes nothing.
# The margin is twice the largest gap seen between nominal and slow-corner slack
# on the equalizer ring paths (0.1 ns).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.2}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
set added 0
set resized 0
set moved 0
set removed 0
if {$setup_before < $setup_margin || $hold_before < 0} {
  # what stands before the round
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} { continue }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  # frozen clock network
  # Every net of the clock trees, and every cell that drives one (buffers and
  # clock gates), is left as it is, so that repair neither sizes nor buffers
  # the tree.
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    }
  }
  if {$clock_nets == 0} { error "no clock net found to hold" }
  puts "eco: $clock_nets clock nets held"

  remove_fillers
  global_route -start_incremental

  # setup, then hold on what setup left
  # Repair works on the round's own extraction at nominal capacitance, so its
  # margin also covers the slow corner's 12% more. It only sizes up and adds
  # buffers: pin swaps and rebuilt cones would change the frozen logic, and
  # the near-miss steps would change the clock tree.
  # The SRAM read paths are set aside while setup is repaired, because no cell
  # lies on them and their miss would otherwise end the repair of the rest.
  # The figures below time them again in full.
  extract_parasitics -ext_model_file $rcx_rules
  set repair_options {-skip_pin_swap -skip_size_down -skip_buffer_removal}
  set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
  set_false_path -setup -from $srams
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$repair_options
  unset_path_exceptions -setup -from $srams
  slack_figures "after setup repair, nominal"
  repair_timing -hold -hold_margin $hold_margin {*}$repair_options
  slack_figures "after hold repair, nominal"

  # legalize new and resized cells only
  # Every cell that the repair left as it was is locked, so that the legalizer
  # moves only what the repair added or resized.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        continue
      }
      incr resized
    } else {
      incr added
    }
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set touched_list {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {![is_fill $inst]} { lappend touched_list "added $name [[$inst getMaster] getName]" }
      continue
    }
    lassign [dict get $before $name] master location status
    $inst setPlacementStatus $status
    if {$master eq [[$inst getMaster] getName]} {
      if {[$inst getLocation] ne $location} {
        incr moved
        lappend changed $inst
        lappend touched_list "moved $name $master"
      }
    } else {
      lappend touched_list "resized $name $master [[$inst getMaster] getName]"
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      lappend touched_list "removed $name [lindex $record 0]"
    }
  }
  check_placement -verbose
  filler_placement $fill_cells
  global_connect

  # The wires of every net on a changed cell are taken out, so that the router
  # routes them again to the new pins.
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} { continue }
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  puts "eco: [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file ${out_root}_congestion.rpt

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc ${out_root}_drc.rpt -verbose 1
  set antennas [check_antennas -report_file ${out_root}_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc ${out_root}_drc.rpt -verbose 1
    set antennas [check_antennas -report_file ${out_root}_antennas.rpt]
  }
  drt::check_drc -output_file ${out_root}_drc_final.rpt
  set violations [count_lines ${out_root}_drc_final.rpt {^\s*violation type}]
  puts "eco: round $round left $violations routing violations, $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} { error "round $round did not route clean" }

  # figures on the round's own extracted wires, with the corners' capacitance
  # scaled as in the finished layout
  extract_parasitics -ext_model_file $rcx_rules
  write_spef ${out_root}_typical.spef
  set stream [open ${out_root}_typical.spef]
  set nominal [read $stream]
  close $stream
  if {[string first "*C_UNIT 1 PF" $nominal] < 0} { error "the SPEF has no *C_UNIT 1 PF line to scale" }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set stream [open ${out_root}_$corner.spef w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $stream
    read_spef -corner $corner ${out_root}_$corner.spef
  }
  lassign [slack_figures "after, extracted"] setup_after tns_after hold_after
} else {
  foreach corner {slow fast} {
    file copy -force [set ::env(SPEF_[string toupper $corner])] ${out_root}_$corner.spef
  }
  lassign [list $setup_before $tns_before $hold_before] setup_after tns_after hold_after
  puts "eco: round $round left the layout as it was"
}
set touched [expr {$added + $resized + $moved + $removed}]
set stream [open ${out_root}_touched.txt w]
if {$touched > 0} { puts $stream [join [lsort $touched_list] \n] }
close $stream
puts [format "eco: round %s touched %d of %d instances (%.2f%%): %d added, %d resized, %d moved, %d removed" \
  $round $touched $base_instances [expr {100.0 * $touched / $base_instances}] $added $resized $moved $removed]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

set log [open $::env(ECO_LOG) a]
puts $log [join [list $round $::env(ECO_PERIOD) \
  [format %.3f $setup_before] [format %.3f $tns_before] [format %.3f $hold_before] \
  [format %.3f $setup_after] [format %.3f $tns_after] [format %.3f $hold_after] \
  $added $resized $moved $removed $touched $base_instances] ,]
close $log

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
