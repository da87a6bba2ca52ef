set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# clock port that reaches a clock pin through buffers and clock gates
proc clock_root {iterm} {
  set start [[$iterm getInst] getName]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock of $start is not connected" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "clock of $start has no driver" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set iterm [[$driver getInst] findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [[$driver getInst] findITerm CLK]
    } else {
      error "clock of $start passes through [[$driver getInst] getName] ($master)"
    }
  }
}

# first synchronizer stages
# A first stage takes its D from a flop of the other clock, or from a constant
# alone in a reset synchronizer. The D cone is followed back through logic to
# the flops, SRAMs and ports in front of it.
proc first_stage {flop clock} {
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  set constant 0
  set timed 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} { set timed 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {[dict exists $::scan_roots $inst]} {
      if {[dict get $::scan_roots $inst] ne $clock} { return 1 }
      set timed 1
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set timed 1
      continue
    }
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { set constant 1 }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
    }
  }
  return [expr {$constant && !$timed}]
}

# chain order within a piece
# Flops are snaked in upright bands, south to north and back, because an upright
# band jumps at most over a pair of SRAM rows where a flat one would cross a
# whole SRAM.
proc snake {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($x / ($::scan_band_width * $::dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  set start 0
  for {set i 0} {$i < $parts} {incr i} {
    set end [expr {($i + 1) * $count / $parts}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

proc by_x {a b} { return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}] }
proc by_y {a b} { return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}] }

# scan flops by clock
set scan_names [dict values $scan_cells]
set scan_roots {}
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_names} {
    set root [clock_root [$inst findITerm CLK]]
    dict set scan_roots $inst $root
    dict lappend domains $root $inst
  }
}
foreach root [dict keys $domains] {
  if {$root ni $scan_chain_clocks} {
    error "[llength [dict get $domains $root]] scan flops are clocked by $root, which has no chain"
  }
}

# chains by location
# The flops of a clock with an even number of chains are cut into a west and
# an east half, and each half into pieces from south to north.
set chains {}
foreach root [lsort -unique $scan_chain_clocks] {
  set count [llength [lsearch -all $scan_chain_clocks $root]]
  set columns [expr {$count % 2 ? 1 : 2}]
  set pieces {}
  foreach column [split_even [lsort -command by_x [dict get $domains $root]] $columns] {
    foreach piece [split_even [lsort -command by_y $column] [expr {$count / $columns}]] {
      lappend pieces [snake $piece]
    }
  }
  dict set chains $root $pieces
}

# chain ends
# No chain ends on a first synchronizer stage, nor on a flop that drives a
# port, which would share its net with scan_out.
proc drives_port {flop} {
  set net [[$flop findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
set stitched {}
set used {}
foreach root $scan_chain_clocks {
  dict incr used $root
  set flops [lindex [dict get $chains $root] [expr {[dict get $used $root] - 1}]]
  set last [expr {[llength $flops] - 1}]
  set move $last
  while {$move >= 0 && ([first_stage [lindex $flops $move] $root] || [drives_port [lindex $flops $move]])} {
    incr move -1
  }
  if {$move < 0} { error "no flop of a chain on $root can end it" }
  set tail [lindex $flops $move]
  lappend stitched [linsert [lreplace $flops $move $move] end $tail]
}

# constant scan_out drivers of the RTL removed
proc remove_unloaded {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} { return }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1} {
      $driver disconnect
      odb::dbNet_destroy $net
      remove_unloaded [$driver getInst]
    }
  }
}

set chain_index 0
foreach flops $stitched {
  set in_port [$block findBTerm "scan_in\[$chain_index\]"]
  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "chain $chain_index has no scan ports" }
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in\[$chain_index\]"]
  }
  set out_net [$out_port getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    $driver disconnect
    remove_unloaded [$driver getInst]
  }

  set previous [$in_port getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {$flop eq [lindex $flops end]} { break }
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain${chain_index}_[$flop getId]"]
    }
    set previous [$q getNet]
  }
  if {[$q getNet] eq "NULL"} {
    $q connect $out_net
  } else {
    $out_port connect [$q getNet]
    odb::dbNet_destroy $out_net
  }

  puts [format "scan stitch: chain %d on %s, %d flops, %s to %s" $chain_index \
    [lindex $scan_chain_clocks $chain_index] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain_index
}

set first_stages 0
dict for {flop root} $scan_roots {
  if {[first_stage $flop $root]} { incr first_stages }
}
puts "scan stitch: [dict size $scan_roots] scan flops, $first_stages first synchronizer stages, none at a chain end"
