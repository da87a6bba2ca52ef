set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc library_cell {inst} {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

proc is_repeater {inst} {
  set cell [library_cell $inst]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# clock nets and sinks below a net
proc clock_network {net} {
  set nets {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [get_property [sta_pin $iterm] is_register_clock]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return [list $nets $sinks]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# clock tree latency and skew
# The latest rising arrival at each sink is the late one of the slow corner.
proc report_clock_tree {stage port} {
  lassign [clock_network [[$::block findBTerm $port] getNet]] nets sinks
  set registers {}
  set macros {}
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend macros [arrival $sink]
    } else {
      lappend registers [arrival $sink]
    }
  }
  set all [lsort -real [concat $registers $macros]]
  set registers [lsort -real $registers]
  puts [format "%s: %s %d sinks, latency %.3f to %.3f ns, skew %.3f ns; registers %.3f to %.3f ns" \
    $stage $port [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] \
    [lindex $registers 0] [lindex $registers end]]
  if {[llength $macros] > 0} {
    set macros [lsort -real $macros]
    puts [format "%s: %s %d SRAM clock pins, latency %.3f to %.3f ns" $stage $port [llength $macros] \
      [lindex $macros 0] [lindex $macros end]]
  }
  return [list [lindex $all 0] [lindex $all end]]
}

# worst slack and total negative slack by corner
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

# scan enable fanout check
# The kit's fanout limit of 8 applies to every net of the scan_en tree.
proc check_scan_enable {} {
  set pending [list [[$::block findBTerm scan_en] getNet]]
  set loads 0
  set repeaters 0
  set widest 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr fanout
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        incr loads
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  puts "cts: scan_en drives $loads pins through $repeaters buffers and inverters, largest fanout $widest"
  if {$widest > 8} { error "a net of the scan_en tree has $widest loads, over the fanout limit of 8" }
}

# SRAM clock pins held out of the tree
# Each pin keeps the net of its clock gate or clock port as the root that it
# is connected to again after the tree is built.
set sram_taps {}
foreach port {clk_rd clk_cfg} {
  lassign [clock_network [[$block findBTerm $port] getNet]] nets sinks
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend sram_taps $sink [$sink getNet]
    }
  }
}
foreach {pin net} $sram_taps { $pin disconnect }
puts "cts: [expr {[llength $sram_taps] / 2}] SRAM clock pins held out of the tree"

# buffer-only trees
# Inverters are left out so that every net of a tree carries the rising edge.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [report_clock_tree "cts: registers" clk_rd] earliest latest

# branch nets down to the clock gates
proc branch_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $nets
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# SRAM clock buffers
# The clock pins of each SRAM get a buffer beside them, fed from the earliest
# net of their branch that lies within reach, has a strong driver with fanout
# below 8, and stays within the SRAM skew allowance of the latest register.
# The earlier edge gives the SRAM inputs part of their hold time (up to 1.20 ns
# at the slow corner) and the read data more setup time. The allowance of
# 0.5 ns leaves 0.1 ns of the 0.6 ns skew limit to routing.
set sram_skew 0.5
set sram_reach 300.0
set tap_drivers {sg13g2_buf_8 sg13g2_buf_16}
set clock_plan [expr {[info exists ::env(CLOCK_PLAN)] ? $::env(CLOCK_PLAN) : "base"}]
set groups {}
foreach {pin root} $sram_taps {
  set key [list [$pin getInst] $root]
  if {$clock_plan eq "sram_read"} { lappend key [[$pin getMTerm] getName] }
  dict lappend groups $key $pin
}
set tap_index 0
dict for {key pins} $groups {
  lassign $key sram root
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set pin_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set pin_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set best NULL
  foreach net [branch_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tap_drivers || [fanout $net] >= 8} { continue }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set time [arrival $driver]
    if {$time < $latest - $sram_skew} { continue }
    set far [expr {$distance > $sram_reach}]
    if {$best eq "NULL" || $far < $best_far || ($far == $best_far && ($far ? $distance < $best_distance : $time < $best_time))} {
      set best $net
      set best_time $time
      set best_distance $distance
      set best_far $far
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq "NULL"} { error "no net of [$root getName] can clock [$sram getName]" }
  set loads {}
  foreach pin $pins {
    $pin connect $best
    lappend loads [sta_pin $pin]
  }

  # A port whose unit lies beyond reach (the equalizer port of the lane 1
  # window buffer) is fed from the nearest net, with its buffer halfway.
  set buffer_x $pin_x
  set buffer_y $pin_y
  if {$best_far} {
    set buffer_x [expr {($pin_x + $best_x) / 2}]
    set buffer_y [expr {($pin_y + $best_y) / 2}]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clkbuf_$tap_index -net_name sram_clknet_$tap_index
  incr tap_index
  puts [format "cts: %s %s from %s, %.3f ns at its driver, %.0f um away" [$sram getName] \
    [lmap pin $pins { [$pin getMTerm] getName }] [$best getName] $best_time $best_distance]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree "cts: tree" clk_rd
report_clock_tree "cts: tree" clk_cfg

# The 170 MHz grade gives each SRAM port a tap of its own above, and then
# delays the read registers and moves the read ports' taps earlier.
if {$clock_plan eq "sram_read"} {
  source [file join $flow_dir sram_read_clock.tcl]
  report_clock_tree "cts: read plan" clk_rd
}

# test control repair
# Repair leaves the nets of the test controls alone while case analysis holds
# them constant, though they still switch and sign-off holds them to the slew
# limits. They are repaired with the analysis lifted.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
detailed_placement

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
estimate_parasitics -placement
report_corners "cts: before repair"

# setup and hold repair
# The setup margin of 0.3 ns is what the 140 MHz revision needs, and the hold
# margin of 0.1 ns is what the SRAM inputs needed.
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
lassign [report_clock_tree "cts: final" clk_rd] earliest latest
report_clock_tree "cts: final" clk_cfg
if {$latest > 3.0 || $latest - $earliest > 0.6} {
  error "the clk_rd tree misses its insertion delay of 3.0 ns or its skew of 0.6 ns"
}
check_scan_enable
if {$clock_plan eq "sram_read"} { report_sram_ports "cts: ports final" }
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing at both revisions' periods, with the SDC read again for each
foreach period $setup_periods {
  set ::env(CLK_RD_PERIOD) $period
  foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
  report_corners "cts: clk_rd at $period ns"
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
check_setup -verbose
