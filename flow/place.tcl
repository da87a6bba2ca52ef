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
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# sample and decision register regions
proc port_flops {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set flops {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master]} {
        if {$input && $pin eq "A"} { lappend nets [[$inst findITerm X] getNet] }
        if {!$input && $pin eq "X"} { lappend nets [[$inst findITerm A] getNet] }
      } elseif {$master in $::scan_names && $pin eq ($input ? "D" : "Q")} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_names [dict values $scan_cells]
set depth [expr {round($port_region_depth * $dbu)}]
set margin [expr {round($port_region_margin * $dbu)}]
foreach {group pattern edge} {samples smp_* west decisions dec_* east} {
  set ys {}
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend ys [[[lindex [$bterm getBPins] 0] getBBox] yMin]
      lappend flops {*}[port_flops $bterm]
    }
  }
  set flops [lsort -unique $flops]
  if {[llength $flops] == 0} {
    puts "place: no $group registers drive or take the pins directly"
    continue
  }
  set left [expr {$edge eq "west" ? [$core xMin] : [$core xMax] - $depth}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + $depth}] $top
  foreach flop $flops { $region addInst $flop }
  puts "place: [llength $flops] $group registers kept beside their pins"
}

# global placement and scan stitching
# The scan inputs stay open during global placement, so that the chains follow
# the placement and do not pull on it.
global_placement -timing_driven -density $place_density
source [file join $flow_dir scan_stitch.tcl]
write_db [file rootname $::env(OUT_DB)]_global.odb

# repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing at both revisions' periods, with the SDC read again for each
estimate_parasitics -placement
report_design_area
foreach period $setup_periods {
  set ::env(CLK_RD_PERIOD) $period
  foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
  puts "place: clk_rd at $period ns"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
}

# cell density by region
proc intersect {a b} {
  return [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}
proc area {box} {
  lassign $box lx ly ux uy
  return [expr {$ux > $lx && $uy > $ly ? double($ux - $lx) * ($uy - $ly) / $::dbu / $::dbu : 0.0}]
}
proc box_of {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [box_of [$block getCoreArea]]
set sram_boxes {}
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_boxes [box_of [$inst getBBox]]
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cell_boxes [box_of [$inst getBBox]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_of [$blockage getBBox]]
}

# channels lie between the SRAM rows that face each other
set columns_lx [lindex [lsort -integer -index 0 $sram_boxes] 0 0]
set columns_ux [lindex [lsort -integer -index 2 $sram_boxes] end 2]
set row_bottoms {}
set row_tops {}
foreach box $sram_boxes {
  lappend row_bottoms [lindex $box 1]
  lappend row_tops [lindex $box 3]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set row_tops [lsort -integer -unique $row_tops]
set regions [list \
  west [list [lindex $core 0] [lindex $core 1] $columns_lx [lindex $core 3]] \
  east [list $columns_ux [lindex $core 1] [lindex $core 2] [lindex $core 3]]]
for {set channel 1} {$channel <= 3} {incr channel} {
  set bottom [lindex $row_tops [expr {2 * $channel - 2}]]
  set top [lindex $row_bottoms [expr {2 * $channel - 1}]]
  lappend regions "channel $channel" [list $columns_lx $bottom $columns_ux $top]
}

puts "place: region      cells um2   free um2  density"
foreach {name region} $regions {
  set free 0.0
  foreach row [$block getRows] {
    set piece [intersect [box_of [$row getBBox]] $region]
    set free [expr {$free + [area $piece]}]
    foreach blockage $blockages {
      set free [expr {$free - [area [intersect $piece $blockage]]}]
    }
  }
  set used 0.0
  foreach box $cell_boxes {
    set used [expr {$used + [area [intersect $box $region]]}]
  }
  puts [format "place: %-10s %10.0f %10.0f %7.1f%%" $name $used $free [expr {100.0 * $used / $free}]]
}

# congestion estimate
global_route -allow_congestion -verbose

# pictures
set env(IN_DEF) $::env(OUT_DEF)
set env(OUT_IMAGE) [file rootname $::env(OUT_DB)].png
set env(QT_QPA_PLATFORM) offscreen
exec openroad -gui -no_init -exit [file join $flow_dir picture.tcl] >@ stdout 2>@ stderr
