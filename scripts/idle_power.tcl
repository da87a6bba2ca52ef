set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

foreach name {DEF SPEF SDC ACTIVITY SCOPE} {
  if {![info exists ::env($name)]} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(DEF) $::env(SPEF) $::env(SDC) $::env(ACTIVITY)] {
  if {![file exists $path]} {
    puts "POWER FAIL: $path is missing"
    exit 1
  }
}

# the typical corner unless the slow one is asked for
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typical"}]
if {$corner eq "typical"} {
  set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
} elseif {$corner eq "slow"} {
  set libs $slow_libs
} else {
  puts "POWER FAIL: unknown corner $corner"
  exit 1
}

if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs { read_liberty $lib }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation > $::env(ACTIVITY).annotation
set annotated 0
set unannotated -1
set report [open $::env(ACTIVITY).annotation]
foreach line [split [read $report] \n] {
  if {[regexp {^saif\s+(\d+)} $line -> count]} { set annotated $count }
  if {[regexp {^unannotated\s+(\d+)} $line -> count]} { set unannotated $count }
}
close $report
puts "ANNOTATED $annotated $unannotated"

report_power
array set keys {}
set powers [sta::design_power [sta::parse_scene keys]]
if {[llength $powers] != 24} {
  puts "POWER FAIL: design_power gave [llength $powers] figures, 24 expected"
  exit 1
}

# total, sequential, combinational, clock, macro and pad, each as internal, switching, leakage and total
set total [lindex $powers 3]
set macro [lindex $powers 19]
set pad [lindex $powers 23]
puts [format "POWER %s %.6e %.6e %.6e %.6e %.6e %.6e" $corner $total [expr {$total - $macro - $pad}] \
  [lindex $powers 7] [lindex $powers 11] [lindex $powers 15] $macro]
