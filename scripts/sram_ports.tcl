set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

# one corner in a session of its own: setup at the slow corner, hold at the fast one
set corner $::env(CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::env(CLK_RD_PERIOD) $::env(PERIOD)
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc worst {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# read registers behind a port's data pins, through any repeaters
proc read_registers {inst side} {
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
  return [lsort -unique $registers]
}

proc clock_arrivals {registers} {
  set times {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock]} {
        lappend times [arrival [sta_pin $iterm]]
      }
    }
  }
  return [lsort -real $times]
}

# the latest data pin after the clock pin, before the 5% late derate
proc clock_to_output {name side} {
  set latest 0.0
  foreach pin [get_pins $name/${side}_DOUT*] { set latest [expr {max($latest, [arrival $pin])}] }
  return [expr {($latest - [arrival [get_pins $name/${side}_CLK]]) / 1.05}]
}

proc figure {value} {
  return [expr {$value eq "" ? "" : [format %.3f $value]}]
}

set stream [open $::env(OUT) w]
puts $stream "sram,port,reads,sram_clock_ns,sram_clock_slew_ns,clock_to_output_ns,read_register_clock_min_ns,read_register_clock_max_ns,read_slack_ns,read_register_output_slack_ns,input_setup_slack_ns,input_hold_slack_ns"
set ports 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  foreach side {A B} {
    set registers [read_registers $inst $side]
    set times [clock_arrivals $registers]
    set inputs {}
    foreach pattern {ADDR* DIN* BM* MEN WEN REN} { lappend inputs {*}[get_pins -quiet $name/${side}_$pattern] }
    set read [expr {[llength $registers] ? [worst [get_pins $name/${side}_DOUT*] max] : ""}]
    set outputs {}
    foreach register $registers {
      foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs [sta_pin $iterm] }
      }
    }
    set onward [expr {[llength $outputs] ? [worst $outputs max] : ""}]
    puts $stream [join [list $name $side [expr {[llength $registers] ? "yes" : "no"}] \
      [figure [arrival [get_pins $name/${side}_CLK]]] [figure [get_property [get_pins $name/${side}_CLK] slew_max]] \
      [figure [clock_to_output $name $side]] [figure [lindex $times 0]] [figure [lindex $times end]] \
      [figure $read] [figure $onward] [figure [worst $inputs max]] [figure [worst $inputs min]]] ,]
    incr ports
  }
}
close $stream
if {$ports != 24} { error "$ports SRAM ports found, 24 expected" }
puts "sram ports: $ports ports at the $corner corner written to $::env(OUT)"
