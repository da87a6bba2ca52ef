source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_masters {}
foreach {plain scan} $scan_cells {
  dict set scan_masters $plain [$db findMaster $scan]
}

# the plain and scan flops differ in their pins, so each flop is made anew
# under its own name and joined to its nets again
set swapped {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} {
    if {[string match sg13g2_df* $plain] || [string match sg13g2_dl* $plain]} {
      error "[$inst getName] is a $plain, which has no scan version here"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  dict incr swapped $plain
}

# synthesis ties the test pin of the gates that it infers low, so every gate
# gets scan_en there, or the flops behind it would not shift
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set old [$test_pin getNet]
  if {$old ne "NULL" && $old ne $scan_enable} {
    $test_pin disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $test_pin connect $scan_enable
  incr gates
}
puts "scan swap: test enable of $gates clock gates on scan_en"

dict for {plain count} $swapped {
  puts "scan swap: $count $plain to [dict get $scan_cells $plain]"
}
if {[dict size $swapped] == 0} {
  error "no flip-flops were swapped"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
