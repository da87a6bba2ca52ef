set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

set corners {slow typical fast}
set modes {func shift}
set clocks {clk_rd clk_cfg}
set judged_clock clk_rd
set judged_corner slow

# the specification's limits, which a test of the check may lower
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]

# constraints of each mode, from another folder for a test of the check
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : [file join $root constraints]}]

set corner_libs [dict create \
  slow $slow_libs \
  typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast $fast_libs]

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# tree pins and sinks below a clock port
# Register clock pins and macro pins are the sinks, and every other load is a
# cell of the tree.
proc clock_network {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set tree {}
  set sinks {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [get_property [sta_pin $iterm] is_register_clock]} {
        lappend sinks $iterm
        continue
      }
      lappend tree $iterm
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree $output
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $tree $sinks]
}

# one corner and mode, in a session of its own
proc measure {corner mode} {
  global root corner_libs clocks tech_lef cell_lef sram_lef rc_script

  # clock-path slew limits of the SDC by clock, kept as it is read
  set ::clock_slew_limits {}
  rename ::set_max_transition ::clock_tree_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      lassign [lsearch -all -inline -not -regexp $args {^-}] slew objects
      foreach object $objects {
        if {[catch {get_name $object} name]} { set name $object }
        set clock [get_clocks -quiet $name]
        if {[llength $clock] == 0} { continue }
        set name [get_name $clock]
        if {[dict exists $::clock_slew_limits $name]} { set slew [expr {min($slew, [dict get $::clock_slew_limits $name])}] }
        dict set ::clock_slew_limits $name $slew
      }
    }
    uplevel 1 ::clock_tree_set_max_transition $args
  }

  if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
  read_def $::env(DEF)
  set ::clock_tree_built 1
  read_sdc [file join $::sdc_dir $mode.sdc]
  set_propagated_clock [all_clocks]
  # SPEF names each corner's file with %s in place of the corner
  if {[info exists ::env(SPEF)]} {
    set spef [format $::env(SPEF) $corner]
    if {![file exists $spef]} { error "$spef is missing" }
    read_spef $spef
    set source extracted
  } else {
    source $rc_script
    estimate_parasitics -placement
    set source estimated
  }

  foreach clock $clocks {
    lassign [clock_network $clock] tree sinks
    if {[llength $sinks] == 0} { error "$clock reaches no sink" }
    set latest_pin ""
    set earliest_pin ""
    foreach sink $sinks {
      set time [get_property [sta_pin $sink] arrival_max_rise]
      if {$time eq "" || $time > 1e10 || $time < -1e10} { error "$clock has no arrival at [get_full_name [sta_pin $sink]]" }
      if {$latest_pin eq "" || $time > $latest} {
        set latest $time
        set latest_pin [sta_pin $sink]
      }
      if {$earliest_pin eq "" || $time < $earliest} {
        set earliest $time
        set earliest_pin [sta_pin $sink]
      }
    }
    puts [format "CLOCK %s %s %s %d %.4f %.4f %s %s %s" $corner $mode $clock [llength $sinks] $earliest $latest \
      [get_full_name $earliest_pin] [get_full_name $latest_pin] $source]

    set slew 0.0
    set slew_pin ""
    foreach iterm [concat $tree $sinks] {
      set pin [sta_pin $iterm]
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {$slew_pin eq "" || $value > $slew} {
          set slew $value
          set slew_pin $pin
        }
      }
    }
    set limit [expr {[dict exists $::clock_slew_limits $clock] ? [dict get $::clock_slew_limits $clock] : "none"}]
    puts [format "SLEW %s %s %s %d %.4f %s %s" $corner $mode $clock [llength [concat $tree $sinks]] $slew \
      [get_full_name $slew_pin] $limit]
  }
  puts "DONE $corner $mode"
}

if {[info exists ::env(CLOCK_TREE_SCENE)]} {
  if {[catch {measure {*}$::env(CLOCK_TREE_SCENE)} message]} {
    puts "FAILED $::env(CLOCK_TREE_SCENE): $message"
    exit 1
  }
  exit 0
}

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "clock tree: FAIL, DEF names no layout"
  exit 1
}

set failures {}
set rows {}
foreach corner $corners {
  foreach mode $modes {
    set ::env(CLOCK_TREE_SCENE) [list $corner $mode]
    set status [catch {exec [info nameofexecutable] -no_init -exit [file normalize [info script]] 2>@1} output]
    set found {}
    foreach line [split $output \n] {
      if {![regexp {^(CLOCK|SLEW|DONE|FAILED) } $line]} { continue }
      switch -- [lindex $line 0] {
        CLOCK - SLEW { dict set found [lindex $line 0],[lindex $line 3] [lrange $line 4 end] }
        DONE { dict set found DONE 1 }
        FAILED { lappend failures "$corner $mode: [lrange $line 3 end]" }
      }
    }
    if {$status != 0 || ![dict exists $found DONE]} {
      lappend failures "$corner $mode: the session ended without its figures"
      puts [join [lrange [split $output \n] end-10 end] \n]
      continue
    }
    foreach clock $clocks {
      foreach section {CLOCK SLEW} {
        if {![dict exists $found $section,$clock]} {
          lappend failures "$corner $mode: no $section line for $clock"
        }
      }
      if {![dict exists $found CLOCK,$clock] || ![dict exists $found SLEW,$clock]} { continue }
      lassign [dict get $found CLOCK,$clock] sinks earliest latest earliest_pin latest_pin source
      lassign [dict get $found SLEW,$clock] pins slew slew_pin slew_limit
      set skew [expr {$latest - $earliest}]
      lappend rows [format "%-8s %-6s %-8s %6d %9.3f %9.3f %8.3f %9.3f  %s" \
        $corner $mode $clock $sinks $earliest $latest $skew $slew $source]
      if {$clock eq $judged_clock && $corner eq $judged_corner} {
        if {$latest > $insertion_limit} {
          lappend failures [format "%s %s %s: insertion delay %.3f ns at %s, over %.3f ns" $corner $mode $clock $latest $latest_pin $insertion_limit]
        }
        if {$skew > $skew_limit} {
          lappend failures [format "%s %s %s: skew %.3f ns from %s to %s, over %.3f ns" $corner $mode $clock $skew $earliest_pin $latest_pin $skew_limit]
        }
      }
      if {$slew_limit ne "none" && $slew > $slew_limit} {
        lappend failures [format "%s %s %s: clock slew %.3f ns at %s, over %.3f ns" $corner $mode $clock $slew $slew_pin $slew_limit]
      }
    }
  }
}

puts "corner   mode   clock     sinks  earliest    latest     skew  max slew  wires"
puts [join $rows \n]
puts "latencies are the late arrivals at the sinks, with the SDC's derates"
puts [format "limits at the %s corner for %s: insertion delay %.3f ns, skew %.3f ns" $judged_corner $judged_clock $insertion_limit $skew_limit]
if {[llength $failures] > 0} {
  puts "clock tree: FAIL"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "clock tree: PASS"
exit 0
