set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(THREADS)

# routed release 1.1 database at the base period
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
set ::env(CLK_RD_PERIOD) $::env(ECO_PERIOD)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
source $rc_script
set_propagated_clock [all_clocks]

# slack of the start on its extracted wires, in a session of its own
if {[info exists ::env(ECO_FIGURES)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  puts [format "figures %.3f %.3f %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  exit
}
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set round 1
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

# The database escapes the brackets of flattened names, so names are matched
# without their backslashes.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^(?:$pattern)\$" [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern, where one was expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc add_cell {master name connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} { error "no $master named $name could be made" }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
    dict set ::changed_nets [$net getName] $net
  }
  lappend ::added_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "no net named $name could be made" }
  return $net
}

proc reconnect {iterm net} {
  dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
  lappend ::rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A register output already at the kit's fanout limit of 8 hands one of its
# loads, the nearest to the new logic that is not a scan input, to a buffer,
# which then also drives the new cell.
proc tap {net near} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 8} { return $net }
  lassign $near near_x near_y
  set moved {}
  set best {}
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "SCD"} { continue }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - $near_x) + abs([$box yMin] - $near_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set moved $iterm
    }
  }
  if {$moved eq ""} { error "no load of [$net getName] can move to a buffer" }
  set name "eco_[string trimright [string map {. _ \[ _ \] _} [plain_name $net]] _]"
  set copy [add_net ${name}_copy]
  add_cell sg13g2_buf_1 ${name}_buf [list A $net X $copy]
  reconnect $moved $copy
  return $copy
}

proc register_centre {pattern} {
  set box [[find_register $pattern] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# combinational cells in the fan-in of a pin, a few levels deep
proc fanin_cells {iterm depth} {
  set cells [dict create]
  set frontier [list $iterm]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL"} { continue }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [dict exists $cells [$inst getName]]} { continue }
        dict set cells [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

set base_instances 0
set before [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} { continue }
  incr base_instances
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start [exec env ECO_FIGURES=1 [info nameofexecutable] -no_init -exit [info script] 2>@ stderr]
if {![regexp -line {^figures (\S+) (\S+) (\S+)$} $start -> setup_before tns_before hold_before]} {
  error "no slack figures of the start database"
}
puts [format "eco: round %s before, extracted: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" \
  $round $setup_before $tns_before $hold_before]

global_route -start_incremental
set added_cells {}
set changed_nets [dict create]
set rewired {}

# symmetric LLR saturation
# The last lane's a-posteriori LLR is clipped where it enters the reorder
# buffer's write register: -32 becomes -31, so only bit 0 changes, and it is
# set when the value is 100000.
set writer_bit0 [find_register {g_lane\[(\d+)\]\.u_lane\.u_writer\.g_reorder\.rob_data_reg\[0\]\$_\w+}]
regexp {g_lane\[(\d+)\]} [plain_name $writer_bit0] -> last_lane
set lane "g_lane\\\[$last_lane\\\]\\.u_lane"
for {set bit 0} {$bit < 6} {incr bit} {
  set app($bit) [pin_net [find_register "$lane\\.u_llr\\.app\\\[$bit\\\]\\\$_\\w+"] Q]
}
set write_cone [dict create]
foreach byte {0 1 2 3} {
  set register [find_register "$lane\\.u_writer\\.g_reorder\\.rob_data_reg\\\[[expr {8 * $byte}]\\\]\\\$_\\w+"]
  set write_cone [dict merge $write_cone [fanin_cells [$register findITerm D] 3]]
}
set app0_sinks {}
foreach iterm [$app(0) getITerms] {
  if {[$iterm isInputSignal] && [dict exists $write_cone [[$iterm getInst] getName]]} { lappend app0_sinks $iterm }
}
if {[llength $app0_sinks] == 0} { error "app\[0\] of lane $last_lane reaches no reorder buffer write register" }
set upper_zero [add_net eco_llr_upper_zero]
set app0_clipped [add_net eco_llr_app0_clipped]
set near [register_centre "$lane\\.u_writer\\.g_reorder\\.rob_data_reg\\\[0\\\]\\\$_\\w+"]
for {set bit 0} {$bit < 6} {incr bit} { set app($bit) [tap $app($bit) $near] }
add_cell sg13g2_nor4_1 eco_llr_upper_zero_nor [list A $app(1) B $app(2) C $app(3) D $app(4) Y $upper_zero]
add_cell sg13g2_a21o_1 eco_llr_clip_or [list A1 $app(5) A2 $upper_zero B1 $app(0) X $app0_clipped]
foreach iterm $app0_sinks { reconnect $iterm $app0_clipped }

# ID revision 2
# A read of ID is word 0 outside the status state (3). The read data register's
# bit 0 is cleared and bit 1 set for it, and every other read stays as it was.
set cfg {u_regs\.u_cfg}
for {set bit 0} {$bit < 10} {incr bit} {
  set word($bit) [pin_net [find_register "$cfg\\.word\\\[$bit\\\]\\\$_\\w+"] Q]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set state($bit) [pin_net [find_register "$cfg\\.state\\\[$bit\\\]\\\$_\\w+"] Q]
}
set rdata0 [find_register "$cfg\\.cfg_rdata\\\[0\\\]\\\$_\\w+"]
set rdata1 [find_register "$cfg\\.cfg_rdata\\\[1\\\]\\\$_\\w+"]
set read0 [pin_net $rdata0 D]
set read1 [pin_net $rdata1 D]
set near [register_centre "$cfg\\.cfg_rdata\\\[0\\\]\\\$_\\w+"]
foreach bit [array names word] { set word($bit) [tap $word($bit) $near] }
foreach bit [array names state] { set state($bit) [tap $state($bit) $near] }
set read0 [tap $read0 $near]
set word_low [add_net eco_id_word_low]
set word_mid [add_net eco_id_word_mid]
set word_high [add_net eco_id_word_high]
set not_status [add_net eco_id_not_status]
set id_read [add_net eco_id_read]
set read0_new [add_net eco_id_rdata0]
set read1_new [add_net eco_id_rdata1]
add_cell sg13g2_nor4_1 eco_id_word_low_nor [list A $word(0) B $word(1) C $word(2) D $word(3) Y $word_low]
add_cell sg13g2_nor4_1 eco_id_word_mid_nor [list A $word(4) B $word(5) C $word(6) D $word(7) Y $word_mid]
add_cell sg13g2_nor2_1 eco_id_word_high_nor [list A $word(8) B $word(9) Y $word_high]
add_cell sg13g2_nand3b_1 eco_id_not_status_nand [list A_N $state(2) B $state(1) C $state(0) Y $not_status]
add_cell sg13g2_and4_1 eco_id_read_and [list A $word_low B $word_mid C $word_high D $not_status X $id_read]
add_cell sg13g2_nor2b_1 eco_id_rdata0_nor [list A $id_read B_N $read0 Y $read0_new]
add_cell sg13g2_a21o_1 eco_id_rdata1_or [list A1 $read0 A2 $id_read B1 $read1 X $read1_new]
reconnect [$rdata0 findITerm D] $read0_new
reconnect [$rdata1 findITerm D] $read1_new
global_connect

# placement on free sites
# Each new cell goes where the fill cells leave room nearest to the middle of
# its pins. Only the fill cells under it are taken out, and the gap beside it
# is filled again, so no start cell moves.
proc pin_centre {cell} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} { continue }
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { error "[$cell getName] has no placed neighbour" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_on_fill {cell} {
  lassign [pin_centre $cell] target_x target_y
  set width [[$cell getMaster] getWidth]
  set fills {}
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} { continue }
    set box [$inst getBBox]
    if {abs([$box yMin] - $target_y) > 60000 || abs([$box xMin] - $target_x) > 60000} { continue }
    lappend fills [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
  set best {}
  set best_cost {}
  set run {}
  foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
    lassign $fill y x0 x1 inst
    if {[llength $run] > 0 && ([lindex $run 0] != $y || [lindex $run 2] != $x0)} { set run {} }
    if {[llength $run] == 0} {
      set run [list $y $x0 $x1 [list $inst]]
    } else {
      lset run 2 $x1
      lset run 3 [concat [lindex $run 3] [list $inst]]
    }
    lassign $run run_y run_x0 run_x1 run_cells
    if {$run_x1 - $run_x0 < $width} { continue }
    set x [expr {min(max($target_x - $width / 2, $run_x0), $run_x1 - $width)}]
    set x [expr {$run_x0 + (($x - $run_x0) / $::site_width) * $::site_width}]
    set cost [expr {abs($x + $width / 2 - $target_x) + abs($run_y - $target_y)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best [list $run_y $x $run_cells]
    }
  }
  if {$best eq ""} { error "no free sites near [$cell getName]" }
  lassign $best y x run_cells
  set orient R0
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} { set orient [$row getOrient] }
  }
  foreach inst $run_cells {
    set box [$inst getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend ::removed_fills [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "eco: %s %s at (%.2f, %.2f) um" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_fills {}
foreach cell $added_cells { place_on_fill $cell }

# legalize the new cells alone
set status_before [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0} { continue }
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
set added 0
set resized 0
set moved 0
set removed 0
set touched_list {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![is_fill $inst]} {
      incr added
      lappend touched_list "added $name [[$inst getMaster] getName]"
    }
    continue
  }
  lassign [dict get $before $name] master location status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    lappend touched_list "resized $name $master [[$inst getMaster] getName]"
  } elseif {[$inst getLocation] ne $location} {
    incr moved
    lappend touched_list "moved $name $master"
  }
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend touched_list "removed $name [lindex $record 0]"
  }
}
if {$moved > 0 || $removed > 0} { error "the round moved $moved and removed $removed start cells" }
check_placement -verbose
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
puts "eco: [llength $removed_fills] fill cells taken out under the new cells"
puts "eco: rewired [join $rewired {, }]"

# route the changed nets alone
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file ${out_root}_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc ${out_root}_drc.rpt -verbose 1
set antennas [check_antennas -report_file ${out_root}_antennas.rpt]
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

set touched [expr {$added + $resized + $moved + $removed}]
set stream [open ${out_root}_touched.txt w]
puts $stream [join [lsort $touched_list] \n]
close $stream
puts [format "eco: round %s touched %d of %d instances (%.3f%%): %d added, %d resized, %d moved, %d removed" \
  $round $touched $base_instances [expr {100.0 * $touched / $base_instances}] $added $resized $moved $removed]
foreach cell $added_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -path_delay max -scenes slow -through [get_pins [$cell getName]/[[$iterm getMTerm] getName]] -format end
    }
  }
}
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
