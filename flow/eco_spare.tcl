set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_common.tcl]
set_thread_count $::env(THREADS)

# Spare round: clusters of unused cells on the fill sites of the routed
# release 1.2 base, so that a later fix needs new metal only. The plan and its
# figures are in the specification's ECO revisions chapter, Spare cells.
eco_open [info script]

# one cluster: the cells, each with its name and the constant on each input
# Inputs rest at the value that leaves a gate's other inputs in charge where
# one value does: the NAND inputs, the OR-AND-invert gate's B1 and the
# AND-OR-invert gate's A1 high, every other input low. The flip-flop's clock,
# scan enable, scan input and data are low and its reset is held, so it never
# switches, and the clock tree and scan chains stay as they are.
set cluster_cells {
  flop  sg13g2_sdfrbpq_1 {D 0 SCD 0 SCE 0 CLK 0 RESET_B 0}
  mux2  sg13g2_mux2_1    {A0 0 A1 0 S 0}
  xor2  sg13g2_xor2_1    {A 0 B 0}
  buf4  sg13g2_buf_4     {A 0}
  inv4  sg13g2_inv_4     {A 0}
  nor4  sg13g2_nor4_1    {A 0 B 0 C 0 D 0}
  buf2  sg13g2_buf_2     {A 0}
  a21oi sg13g2_a21oi_1   {A1 1 A2 0 B1 0}
  o21ai sg13g2_o21ai_1   {A1 0 A2 0 B1 1}
  inv2  sg13g2_inv_2     {A 0}
  nand2 sg13g2_nand2_1   {A 1 B 1}
  nor2  sg13g2_nor2_1    {A 0 B 0}
}
# the kit's fanout limit, which each tie cell keeps
set tie_fanout 8

# the plan's figures: clusters, and the reach within which every logic cell
# must find one
set cluster_count $::env(SPARE_CLUSTERS)
set plan_reach [expr {round($::env(SPARE_REACH_UM) * [$block getDbUnitsPerMicron])}]

# ties of one cluster, named as the plan gives
set low_pins 0
set high_pins 0
foreach {kind master pins} $cluster_cells {
  foreach {pin value} $pins { if {$value} { incr high_pins } else { incr low_pins } }
}
set low_ties [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_pins + $tie_fanout - 1) / $tie_fanout}]
set cluster_size [expr {[llength $cluster_cells] / 3 + $low_ties + $high_ties}]
puts [format "spare: %d cells and %d + %d ties a cluster (%d low and %d high inputs), %d clusters, %d instances" \
  [expr {[llength $cluster_cells] / 3}] $low_ties $high_ties $low_pins $high_pins $cluster_count \
  [expr {$cluster_count * $cluster_size}]]

# SRAMs, their keep-outs and the regions of the floorplan
# The keep-outs are each SRAM's outline widened by the halo in which the rows
# were cut, and every placement blockage, such as those along the pin edges.
set srams {}
set keepouts {}
set halo [expr {round($halo_side * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set box [$inst getBBox]
  lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $srams] != $macro_columns * $macro_rows} { error "found [llength $srams] SRAMs" }
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# West of the SRAM columns lies the west region (intake, equalizer and
# register port) and east of them the east region (output unit). Between,
# channel k reaches from the middle of the pair of rows below it to the middle
# of the pair above, so that the spine beside the rows belongs to the nearer
# channel.
set west_edge [tcl::mathfunc::min {*}[lmap box $srams { lindex $box 0 }]]
set east_edge [tcl::mathfunc::max {*}[lmap box $srams { lindex $box 2 }]]
set column {}
foreach box $srams {
  if {[lindex $box 0] == $west_edge} { lappend column $box }
}
set column [lsort -integer -index 1 $column]
set channel_bounds {}
for {set row 1} {$row + 1 < [llength $column]} {incr row 2} {
  set below [lindex $column $row]
  set above [lindex $column [expr {$row + 1}]]
  lappend channel_bounds [expr {([lindex $below 1] + [lindex $below 3]) / 2}]
}
if {[llength $channel_bounds] != 2} { error "expected three channels between the rows, found [expr {[llength $channel_bounds] + 1}]" }
set regions {west {channel 1} {channel 2} {channel 3} east}

proc region_of {x y} {
  if {$x < $::west_edge} { return west }
  if {$x >= $::east_edge} { return east }
  set channel 1
  foreach bound $::channel_bounds {
    if {$y >= $bound} { incr channel }
  }
  return "channel $channel"
}

# logic cells: every placed cell but fill, antenna diodes and the SRAMs
proc is_logic {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![string match sg13g2_fill* $master] && ![string match sg13g2_antenna* $master] \
    && $master ne $::sram_master && ![string match spare_* [$inst getName]]}]
}

set points [dict create]
set logic_count 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend points [region_of $x $y] $x $y
  incr logic_count
}

# clusters in each region in proportion to its logic cells, largest
# remainders first
set shares {}
set given 0
foreach region $regions {
  set cells [expr {[dict exists $points $region] ? [llength [dict get $points $region]] / 2 : 0}]
  set exact [expr {double($cluster_count) * $cells / $logic_count}]
  dict set share $region [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend shares [list $region [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $cluster_count} { break }
  dict incr share [lindex $item 0]
  incr given
}

# Within a region the clusters go to the centres of k-means over its logic
# cells, seeded by taking first the cell nearest the region's middle and then
# again and again the cell farthest from every seed. Each centre moves to the
# logic cell nearest to it, so that it never lies over an SRAM.
proc nearest {x y centres} {
  set best 0
  set best_distance {}
  set index 0
  foreach {cx cy} $centres {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

proc cluster_centres {coordinates count} {
  set n [expr {[llength $coordinates] / 2}]
  set sum_x 0
  set sum_y 0
  foreach {x y} $coordinates { incr sum_x $x; incr sum_y $y }
  set mid_x [expr {$sum_x / $n}]
  set mid_y [expr {$sum_y / $n}]
  set centres {}
  set best {}
  foreach {x y} $coordinates {
    set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$best eq "" || $distance < $best} { set best $distance; set centres [list $x $y] }
  }
  while {[llength $centres] / 2 < $count} {
    set far {}
    set far_distance -1
    foreach {x y} $coordinates {
      set distance [lindex [nearest $x $y $centres] 1]
      if {$distance > $far_distance} { set far_distance $distance; set far [list $x $y] }
    }
    lappend centres {*}$far
  }
  for {set iteration 0} {$iteration < 10} {incr iteration} {
    set sums [lrepeat [expr {$count * 3}] 0]
    foreach {x y} $coordinates {
      set k [lindex [nearest $x $y $centres] 0]
      lset sums [expr {3 * $k}] [expr {[lindex $sums [expr {3 * $k}]] + $x}]
      lset sums [expr {3 * $k + 1}] [expr {[lindex $sums [expr {3 * $k + 1}]] + $y}]
      lset sums [expr {3 * $k + 2}] [expr {[lindex $sums [expr {3 * $k + 2}]] + 1}]
    }
    set moved {}
    foreach {sx sy members} $sums {cx cy} $centres {
      if {$members == 0} {
        lappend moved $cx $cy
      } else {
        lappend moved [expr {$sx / $members}] [expr {$sy / $members}]
      }
    }
    set centres $moved
  }
  # Then each centre moves to the middle of its cells' extent along the
  # diagonals, which is the point with the least largest distance along the
  # routing grid to them, as long as the region's largest distance shrinks.
  set best_centres $centres
  set best_largest {}
  for {set iteration 0} {$iteration < 30} {incr iteration} {
    set extents [lrepeat [expr {$count * 4}] {}]
    set largest 0
    foreach {x y} $coordinates {
      lassign [nearest $x $y $centres] k distance
      set largest [expr {max($largest, $distance)}]
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      set base [expr {4 * $k}]
      lassign [lrange $extents $base [expr {$base + 3}]] u0 u1 v0 v1
      if {$u0 eq "" || $u < $u0} { lset extents $base $u }
      if {$u1 eq "" || $u > $u1} { lset extents [expr {$base + 1}] $u }
      if {$v0 eq "" || $v < $v0} { lset extents [expr {$base + 2}] $v }
      if {$v1 eq "" || $v > $v1} { lset extents [expr {$base + 3}] $v }
    }
    if {$best_largest eq "" || $largest < $best_largest} {
      set best_largest $largest
      set best_centres $centres
    }
    set moved {}
    foreach {u0 u1 v0 v1} $extents {cx cy} $centres {
      if {$u0 eq ""} {
        lappend moved $cx $cy
      } else {
        set u [expr {($u0 + $u1) / 2}]
        set v [expr {($v0 + $v1) / 2}]
        lappend moved [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]
      }
    }
    set centres $moved
  }
  set centres $best_centres
  set snapped {}
  foreach {cx cy} $centres {
    set best {}
    foreach {x y} $coordinates {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} { set best $distance; set point [list $x $y] }
    }
    lappend snapped {*}$point
  }
  return $snapped
}

set targets {}
foreach region $regions {
  set count [dict get $share $region]
  if {$count == 0} { continue }
  set centres [cluster_centres [dict get $points $region] $count]
  set ordered {}
  foreach {x y} $centres { lappend ordered [list $x $y] }
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend targets [list $region {*}$centre]
  }
  puts [format "spare: %-9s %6d logic cells, %2d clusters" $region \
    [expr {[llength [dict get $points $region]] / 2}] $count]
}

eco_begin

# the clusters, numbered from the south-west within each region
set spare_list {}
set index 0
foreach target $targets {
  lassign $target region target_x target_y
  set prefix [format "spare_c%02d" $index]
  set ties {}
  set tie_cells {}
  foreach {value master count} [list 0 sg13g2_tielo $low_ties 1 sg13g2_tiehi $high_ties] {
    for {set k 0} {$k < $count} {incr k} {
      set kind [expr {$value ? "tiehi" : "tielo"}]$k
      set net [add_net ${prefix}_${kind}_net]
      set pin [expr {$value ? "L_HI" : "L_LO"}]
      lappend tie_cells [add_cell $master ${prefix}_$kind [list $pin $net]]
      dict lappend ties $value [list $net 0]
    }
  }
  set cells {}
  foreach {kind master pins} $cluster_cells {
    set connections {}
    foreach {pin value} $pins {
      # the first tie of this value with a free load
      set slot 0
      foreach tie [dict get $ties $value] {
        lassign $tie net loads
        if {$loads < $tie_fanout} { break }
        incr slot
      }
      if {$slot >= [llength [dict get $ties $value]]} { error "$prefix: no tie left for $kind/$pin" }
      dict set ties $value [lreplace [dict get $ties $value] $slot $slot [list $net [expr {$loads + 1}]]]
      lappend connections $pin $net
    }
    lappend cells [add_cell $master ${prefix}_$kind $connections]
  }
  foreach cell [concat $cells $tie_cells] {
    place_on_fill $cell $target_x $target_y $keepouts
    lappend spare_list [list $index $region $cell]
  }
  incr index
}
global_connect

# The spares are kept out of later timing repair: a round that needs one
# connects it by hand.
foreach item $spare_list {
  [lindex $item 2] setDoNotTouch 1
}

eco_legalize
eco_route
eco_figures
eco_touched

# the spares with their places, and the reach of the clusters
set dbu [$block getDbUnitsPerMicron]
set centres {}
set stream [open ${out_root}_spares.csv w]
puts $stream "cluster,region,instance,master,x_um,y_um"
set cluster_sum [dict create]
foreach item $spare_list {
  lassign $item cluster region cell
  set box [$cell getBBox]
  puts $stream [format "%d,%s,%s,%s,%.2f,%.2f" $cluster $region [$cell getName] [[$cell getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  dict lappend cluster_sum $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
close $stream
set spread 0
dict for {cluster coordinates} $cluster_sum {
  set n [expr {[llength $coordinates] / 2}]
  if {$n != $cluster_size} { error "cluster $cluster has $n cells, not $cluster_size" }
  set sx 0
  set sy 0
  foreach {x y} $coordinates { incr sx $x; incr sy $y }
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  lappend centres $cx $cy
  foreach {x y} $coordinates { set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}] }
}

# the largest distance, along the routing grid, from a logic cell to the
# middle of the nearest cluster, in each region and over the block
set stream [open ${out_root}_reach.txt w]
puts $stream "region,logic_cells,clusters,largest_distance_um,farthest_cell"
set largest 0
foreach region $regions {
  set far 0
  set far_cell ""
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[region_of $x $y] ne $region} { continue }
    set distance [lindex [nearest $x $y $centres] 1]
    if {$distance > $far} { set far $distance; set far_cell [plain_name $inst] }
  }
  set largest [expr {max($largest, $far)}]
  puts $stream [format "%s,%d,%d,%.1f,%s" $region [expr {[llength [dict get $points $region]] / 2}] \
    [dict get $share $region] [expr {$far / double($dbu)}] $far_cell]
}
puts $stream [format "block,%d,%d,%.1f," $logic_count $cluster_count [expr {$largest / double($dbu)}]]
close $stream
puts [format "spare: %d clusters of %d cells, %d instances; cells lie within %.1f um of their cluster's middle" \
  $cluster_count $cluster_size [llength $spare_list] [expr {$spread / double($dbu)}]]
puts [format "spare: largest distance from a logic cell to the nearest cluster %.1f um, reach of the plan %.1f um" \
  [expr {$largest / double($dbu)}] [expr {$plan_reach / double($dbu)}]]
if {$largest > $plan_reach} {
  error [format "a logic cell lies %.1f um from the nearest cluster, beyond the plan's reach of %.1f um" \
    [expr {$largest / double($dbu)}] [expr {$plan_reach / double($dbu)}]]
}

eco_close
