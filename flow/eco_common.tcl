# Steps shared by the rounds that add cells to a routed database without
# moving any placed cell: the functional rounds (eco_function.tcl and
# eco_drain.tcl) and the spare round (eco_spare.tcl). Each round script
# sources settings.tcl and this file, and calls the steps in this order:
#
#   eco_open SCRIPT       read the start at ECO_PERIOD; in the session that
#                         only times the start, print its figures and exit
#   eco_begin             note every placed cell, time the start, and open
#                         incremental global routing
#   (the round's own edits: add_cell, add_net, reconnect, place_on_fill)
#   eco_legalize          legalize the new cells alone, stop if a start cell
#                         moved or went, and fill the gaps again
#   eco_route ROUND       route the changed nets alone, stop on any routing or
#                         antenna violation
#   eco_figures           extract the routed round and time it
#   eco_touched           write the touched list
#   eco_close             report, append the round-log line, write the round
#
# The round log's columns are those of make round-log.

# the routed start at the round's period, with slow and fast corners
proc eco_open {script} {
  global slow_libs fast_libs rc_script signal_layers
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

  set ::eco_script $script
  set ::db [ord::get_db]
  set ::block [ord::get_db_block]
  set ::round 1
  set ::out_root [file rootname $::env(OUT_DB)]
  set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
}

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

# A netlist cannot hold a cell and a net of one name, so a new name must not
# be taken by either.
proc add_cell {master name connections} {
  if {[$::block findNet $name] ne "NULL"} { error "a net is named $name, so no cell can be" }
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} { error "no $master named $name could be made" }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
    dict set ::changed_nets [$net getName] $net
  }
  lappend ::added_cells $cell
  dict set ::added_names $name 1
  return $cell
}

proc add_net {name} {
  if {[$::block findInst $name] ne "NULL"} { error "a cell is named $name, so no net can be" }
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

# every placed cell, and the start's figures on its extracted wires
proc eco_begin {} {
  set ::base_instances 0
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} { continue }
    incr ::base_instances
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set start [exec env ECO_FIGURES=1 [info nameofexecutable] -no_init -exit $::eco_script 2>@ stderr]
  if {![regexp -line {^figures (\S+) (\S+) (\S+)$} $start -> ::setup_before ::tns_before ::hold_before]} {
    error "no slack figures of the start database"
  }
  puts [format "eco: round %s before, extracted: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" \
    $::round $::setup_before $::tns_before $::hold_before]

  global_route -start_incremental
  set ::added_cells {}
  set ::added_names [dict create]
  set ::changed_nets [dict create]
  set ::rewired {}
  set ::removed_fills {}
  eco_index_fills
}

# placement on free sites
# The fill cells are indexed in squares of 60 um, the reach of one search.
# A new cell goes on the run of abutting fill cells in one row that leaves
# room for it nearest to its target. Only the fill cells under it are taken
# out; the gap beside it is filled again after legalization, so no start cell
# moves. Fill cells that touch a box of KEEPOUTS are not used.
set eco_reach 60000

proc eco_index_fills {} {
  set ::fill_index [dict create]
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} { continue }
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $::eco_reach}] [expr {[$box yMin] / $::eco_reach}]]
    dict set ::fill_index $key [$inst getName] [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}

proc fills_near {target_x target_y keepouts} {
  set fills {}
  set column [expr {$target_x / $::eco_reach}]
  set row [expr {$target_y / $::eco_reach}]
  for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
    for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
      if {![dict exists $::fill_index [list $i $j]]} { continue }
      dict for {name fill} [dict get $::fill_index [list $i $j]] {
        lassign $fill y x0 x1 inst
        if {abs($y - $target_y) > $::eco_reach || abs($x0 - $target_x) > $::eco_reach} { continue }
        set clear 1
        foreach box $keepouts {
          lassign $box kx0 ky0 kx1 ky1
          if {$x1 > $kx0 && $x0 < $kx1 && $y + $::row_height > $ky0 && $y < $ky1} { set clear 0; break }
        }
        if {$clear} { lappend fills $fill }
      }
    }
  }
  return $fills
}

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

proc place_on_fill {cell target_x target_y {keepouts {}}} {
  set width [[$cell getMaster] getWidth]
  set fills [fills_near $target_x $target_y $keepouts]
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
      set name [$inst getName]
      lappend ::removed_fills $name
      dict unset ::fill_index [list [expr {[$box xMin] / $::eco_reach}] [expr {[$box yMin] / $::eco_reach}]] $name
      odb::dbInst_destroy $inst
    }
  }
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "eco: %s %s at (%.2f, %.2f) um" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# legalize the new cells alone, count what the round touched, and stop if a
# start cell moved or went
proc eco_legalize {} {
  set status_before [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::added_names [$inst getName]]} { continue }
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $status_before {
    [$::block findInst $name] setPlacementStatus $status
  }
  set ::added 0
  set ::resized 0
  set ::moved 0
  set ::removed 0
  set ::touched_list {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      if {![is_fill $inst]} {
        incr ::added
        lappend ::touched_list "added $name [[$inst getMaster] getName]"
      }
      continue
    }
    lassign [dict get $::before $name] master location status
    if {$master ne [[$inst getMaster] getName]} {
      incr ::resized
      lappend ::touched_list "resized $name $master [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne $location} {
      incr ::moved
      lappend ::touched_list "moved $name $master"
    }
  }
  dict for {name record} $::before {
    if {[$::block findInst $name] eq "NULL"} {
      incr ::removed
      lappend ::touched_list "removed $name [lindex $record 0]"
    }
  }
  if {$::moved > 0 || $::removed > 0} { error "the round moved $::moved and removed $::removed start cells" }
  check_placement -verbose
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  puts "eco: [llength $::removed_fills] fill cells taken out under the new cells"
  puts "eco: rewired [join $::rewired {, }]"
}

# route the changed nets alone
proc eco_route {} {
  global signal_layers
  dict for {name net} $::changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $::changed_nets] nets to route again"
  global_route -end_incremental -congestion_report_file ${::out_root}_congestion.rpt

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc ${::out_root}_drc.rpt -verbose 1
  set antennas [check_antennas -report_file ${::out_root}_antennas.rpt]
  drt::check_drc -output_file ${::out_root}_drc_final.rpt
  set violations [count_lines ${::out_root}_drc_final.rpt {^\s*violation type}]
  puts "eco: round $::round left $violations routing violations, $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} { error "round $::round did not route clean" }
}

# figures on the round's own extracted wires, with the corners' capacitance
# scaled as in the finished layout
proc eco_figures {} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef ${::out_root}_typical.spef
  set stream [open ${::out_root}_typical.spef]
  set nominal [read $stream]
  close $stream
  if {[string first "*C_UNIT 1 PF" $nominal] < 0} { error "the SPEF has no *C_UNIT 1 PF line to scale" }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set stream [open ${::out_root}_$corner.spef w]
    puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $stream
    read_spef -corner $corner ${::out_root}_$corner.spef
  }
  lassign [slack_figures "after, extracted"] ::setup_after ::tns_after ::hold_after
}

proc eco_touched {} {
  set ::touched [expr {$::added + $::resized + $::moved + $::removed}]
  set stream [open ${::out_root}_touched.txt w]
  puts $stream [join [lsort $::touched_list] \n]
  close $stream
  puts [format "eco: round %s touched %d of %d instances (%.3f%%): %d added, %d resized, %d moved, %d removed" \
    $::round $::touched $::base_instances [expr {100.0 * $::touched / $::base_instances}] \
    $::added $::resized $::moved $::removed]
}

proc eco_close {} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end

  set log [open $::env(ECO_LOG) a]
  puts $log [join [list $::round $::env(ECO_PERIOD) \
    [format %.3f $::setup_before] [format %.3f $::tns_before] [format %.3f $::hold_before] \
    [format %.3f $::setup_after] [format %.3f $::tns_after] [format %.3f $::hold_after] \
    $::added $::resized $::moved $::removed $::touched $::base_instances] ,]
  close $log

  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
}
