# SRAM read ports of the 170 MHz grade
# Sourced by cts.tcl after the register trees and the SRAM taps are built, with
# the procedures and variables of that script. The plan is in the
# specification (Clocking, SRAM read ports at 170 MHz).

# read registers of each SRAM port
proc sram_ports {} {
  set ports {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach side {A B} {
      set registers {}
      foreach iterm [$inst getITerms] {
        if {![string match ${side}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
        set nets [list [$iterm getNet]]
        while {[llength $nets] > 0} {
          set nets [lassign $nets net]
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} { continue }
            set cell [$load getInst]
            if {[is_repeater $cell]} {
              foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
              }
            } else {
              lappend registers $cell
            }
          }
        }
      }
      lappend ports [list $inst $side [$inst findITerm ${side}_CLK] [lsort -unique $registers]]
    }
  }
  return $ports
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock]} { return $iterm }
  }
  error "[$inst getName] has no clock pin"
}

proc worst_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc port_pins {inst side patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet [$inst getName]/${side}_$pattern]
  }
  return $pins
}

proc format_slack {slack} {
  return [expr {$slack >= 1e8 ? "-" : [format %.3f $slack]}]
}

# per-port table: clock arrivals at the slow corner, read and write setup
# slack at the slow corner and input hold at the fast one
proc report_sram_ports {stage} {
  set inputs {ADDR* DIN* BM* MEN WEN REN}
  puts [format "%s: %-30s %-4s %7s %15s %7s %7s %7s" $stage sram port sram_ns registers_ns read write hold]
  foreach port [sram_ports] {
    lassign $port inst side clock registers
    set times {}
    foreach register $registers { lappend times [arrival [clock_pin $register]] }
    set times [lsort -real $times]
    set span [expr {[llength $times] ? [format "%.3f..%.3f" [lindex $times 0] [lindex $times end]] : "-"}]
    set read [expr {[llength $registers] ? [worst_slack [port_pins $inst $side DOUT*] max] : 1e9}]
    set write [worst_slack [port_pins $inst $side $inputs] max]
    set hold [worst_slack [port_pins $inst $side $inputs] min]
    puts [format "%s: %-30s %-4s %7.3f %15s %7s %7s %7s" $stage [$inst getName] $side [arrival $clock] $span \
      [format_slack $read] [format_slack $write] [format_slack $hold]]
  }
}

# latest flip-flop
# The read registers may be delayed up to the latest clk_rd flip-flop, which
# costs no skew.
lassign [clock_network [[$block findBTerm clk_rd] getNet]] rd_nets rd_sinks
set latest_register 0.0
foreach sink $rd_sinks {
  if {![[[$sink getInst] getMaster] isBlock]} { set latest_register [expr {max($latest_register, [arrival $sink])}] }
}
puts [format "cts: latest clk_rd flip-flop at %.3f ns" $latest_register]
report_sram_ports "cts: ports before"

# read register leaves
# Each clock net that feeds read registers gets buffers of its own in front of
# them, placed among them, as long as the registers stay at or before the
# latest flip-flop. A buffer that takes them past it is swapped for a
# stronger one, which adds less delay, and is taken out if none fits.
set read_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set read_leaf_least 0.03
set leaf_index 0
set leaf_buffers {}

proc leaf_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin }]]
}

proc remove_leaf_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach pin [$output_net getITerms] {
    if {[$pin getInst] eq $buffer} { continue }
    $pin disconnect
    $pin connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# the strongest cell that keeps the registers within the latest flip-flop
proc fit_leaf_buffer {buffer pins limit} {
  foreach cell $::read_leaf_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    if {[leaf_latest $pins] <= $limit} { return 1 }
  }
  remove_leaf_buffer $buffer
  estimate_parasitics -placement
  return 0
}

foreach port [sram_ports] {
  lassign $port inst side clock registers
  if {[llength $registers] == 0} { continue }
  set by_net {}
  foreach register $registers {
    set pin [clock_pin $register]
    dict lappend by_net [[$pin getNet] getName] $pin
  }
  dict for {net_name pins} $by_net {
    set added 0
    while {$latest_register - [leaf_latest $pins] >= $read_leaf_least} {
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs] / double($dbu)}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys] / double($dbu)}]
      insert_buffer -buffer_cell [lindex $read_leaf_cells 0] -load_pins [lmap pin $pins { sta_pin $pin }] \
        -location [list $x $y] -buffer_name read_clkbuf_$leaf_index -net_name read_clknet_$leaf_index
      incr leaf_index
      set buffer [[driver_of [[lindex $pins 0] getNet]] getInst]
      if {![fit_leaf_buffer $buffer $pins $latest_register]} { break }
      lappend leaf_buffers [list $buffer $pins]
      incr added
    }
    if {$added > 0} {
      puts [format "cts: %s %s read registers of %s: %d buffers, latest at %.3f ns" [$inst getName] $side \
        $net_name $added [leaf_latest $pins]]
    }
  }
}

# Legalizing moves the new buffers, so each is fitted again, the last first.
detailed_placement
estimate_parasitics -placement
set removed 0
foreach item [lreverse $leaf_buffers] {
  lassign $item buffer pins
  if {[leaf_latest $pins] > $latest_register + 0.01} {
    if {![fit_leaf_buffer $buffer $pins [expr {$latest_register + 0.01}]]} { incr removed }
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: [expr {[llength $leaf_buffers] - $removed}] read register buffers, $removed taken out after legalizing"

# earlier SRAM clocks for the rest
# A read port that still misses its margin takes its tap from an earlier net
# of its branch, through the tap buffer that best closes its read path while
# its clock pin stays within the skew that is left to the SRAMs: 0.47 ns
# before the latest flip-flop, which leaves about 0.1 ns of the 0.6 ns limit
# to routing. A weaker buffer on an earlier net lands between the levels of
# the tree.
set read_margin 0.1
set sram_read_skew 0.47
set tap_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set earliest_sram [expr {$latest_register - $sram_read_skew}]

proc read_slack {inst side} {
  return [worst_slack [port_pins $inst $side DOUT*] max]
}

proc set_tap {tap_buffer net cell} {
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $tap_buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
}

foreach port [sram_ports] {
  lassign $port inst side clock registers
  if {[llength $registers] == 0} { continue }
  set tap_buffer [[driver_of [$clock getNet]] getInst]
  set start [[$tap_buffer findITerm A] getNet]
  set best [list [read_slack $inst $side] $start [[$tap_buffer getMaster] getName]]
  if {[lindex $best 0] >= $read_margin} { continue }
  set root [lindex $sram_taps [expr {[lsearch -exact $sram_taps $clock] + 1}]]
  lassign [$tap_buffer getLocation] tap_x tap_y
  foreach net [branch_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [fanout $net] >= 8 && $net ne $start} { continue }
    set driver_cell [$driver getInst]
    if {[[$driver_cell getMaster] getName] ni $tap_drivers} { continue }
    if {[string match sram_clkbuf_* [$driver_cell getName]] || [string match read_clkbuf_* [$driver_cell getName]]} { continue }
    if {[arrival $driver] >= [arrival [driver_of $start]]} { continue }
    lassign [$driver_cell getLocation] x y
    if {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu) > $sram_reach} { continue }
    foreach cell $tap_cells {
      set_tap $tap_buffer $net $cell
      if {[arrival $clock] < $earliest_sram} { continue }
      set slack [read_slack $inst $side]
      if {$slack > [lindex $best 0]} { set best [list $slack $net $cell] }
    }
  }
  lassign $best slack net cell
  set_tap $tap_buffer $net $cell

  # A port whose earliest net is its gate's output may still gain the tap
  # buffer's delay by taking that net directly.
  if {$slack < $read_margin} {
    set tap_net [$clock getNet]
    $clock disconnect
    $clock connect $net
    estimate_parasitics -placement
    if {[arrival $clock] >= $earliest_sram && [read_slack $inst $side] > $slack} {
      odb::dbInst_destroy $tap_buffer
      odb::dbNet_destroy $tap_net
      set cell none
    } else {
      $clock disconnect
      $clock connect $tap_net
    }
    estimate_parasitics -placement
  }
  puts [format "cts: %s %s clock from %s through %s, %.3f ns, read slack %.3f ns" [$inst getName] $side \
    [$net getName] $cell [arrival $clock] [read_slack $inst $side]]
}
detailed_placement
estimate_parasitics -placement
report_sram_ports "cts: ports after"
