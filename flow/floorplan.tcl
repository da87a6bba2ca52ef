source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_verilog $::env(NETLIST)
link_design $top_module
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# netlist area
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isBlock]} {
    error "unexpected block [$inst getName] of [$master getName]"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != $macro_columns * $macro_rows} {
  error "found [llength $srams] instances of $sram_master, expected [expr {$macro_columns * $macro_rows}]"
}

# core from utilization and aspect ratio
set sram_master_obj [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master_obj getWidth]]
set sram_height [um [$sram_master_obj getHeight]]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_obj [$lib findSite $site] }
}
set site_width [um [$site_obj getWidth]]
set row_height [um [$site_obj getHeight]]

set core_target [expr {($cell_area + $sram_area) / $utilization}]
set core_height [expr {round(sqrt($core_target / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
if {$core_width < $macro_columns * $sram_width || $core_height < $macro_rows * $sram_height} {
  error "core $core_width x $core_height um cannot hold the SRAM columns"
}
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# tracks on the cell grid, the site width across and a ninth of a row up
set horizontal_pitch [expr {$row_height / 9.0}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $horizontal_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# column and channel geometry
proc snap {value step} { return [expr {round($value / $step) * $step}] }
set free_width [expr {$core_width - $macro_columns * $sram_width}]
set weight_sum [expr {[dict get $region_widths west] + [dict get $region_widths spine] + [dict get $region_widths east]}]
set west_width [snap [expr {$free_width * [dict get $region_widths west] / $weight_sum}] $site_width]
set spine_width [snap [expr {$free_width * [dict get $region_widths spine] / $weight_sum}] $site_width]
set west_column_x [expr {$core_lx + $west_width}]
set east_column_x [snap [expr {$west_column_x + $sram_width + $spine_width}] $site_width]
set east_width [expr {$core_ux - $east_column_x - $sram_width}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set grid_um [expr {double($grid) / $dbu}]
set channel_height [expr {floor(($core_height - $macro_rows * $sram_height - 2 * $sram_back_gap) / 3.0 / $grid_um) * $grid_um}]
puts [format "floorplan: west %.2f, spine %.2f, east %.2f, channels %.2f um" \
  $west_width [expr {$east_column_x - $west_column_x - $sram_width}] $east_width $channel_height]

# rows of SRAMs, pairs facing channels 1 to 3 from the south, back edges apart
set row_y [dict create \
  1 $core_ly \
  2 [expr {$core_ly + $sram_height + $channel_height}] \
  3 [expr {$core_ly + 2 * $sram_height + $channel_height + $sram_back_gap}] \
  4 [expr {$core_ly + 3 * $sram_height + 2 * $channel_height + $sram_back_gap}] \
  5 [expr {$core_ly + 4 * $sram_height + 2 * $channel_height + 2 * $sram_back_gap}] \
  6 [expr {$core_uy - $sram_height}]]
set column_x [dict create west $west_column_x east $east_column_x]

set placed {}
foreach {row column scope store} $sram_sites {
  set matches {}
  foreach inst $srams {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$scope." $name] == 0 && [string first ".$store." "$name."] >= 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] SRAMs match $scope $store"
  }
  set inst [lindex $matches 0]
  if {$inst in $placed} {
    error "[$inst getName] matches more than one site"
  }
  lappend placed $inst
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  set x [expr {round([dict get $column_x $column] * $dbu / $grid) * $grid / double($dbu)}]
  set y [expr {round([dict get $row_y $row] * $dbu / $grid) * $grid / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: row %d %-4s %-2s %s" $row $column $orientation [$inst getName]]
}

# keep-outs
# No tap cells are inserted, because the kit's cells need none.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_side
foreach inst $placed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - round($halo_side * $dbu)}]
  set right [expr {[$box xMax] + round($halo_side * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set bottom [$box yMax]
    set top [expr {[$box yMax] + round($halo_pin_edge * $dbu)}]
  } else {
    set bottom [expr {[$box yMin] - round($halo_pin_edge * $dbu)}]
    set top [$box yMin]
  }
  odb::dbBlockage_create $block $left $bottom $right $top
}

# pins
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
proc place_pin_line {pins edge start step} {
  set track [expr {$edge eq "south" ? $::site_width : $::horizontal_pitch}]
  set position [snap $start $track]
  foreach pin $pins {
    switch $edge {
      west { set layer $::pin_layer_horizontal; set location [list 0 $position] }
      east { set layer $::pin_layer_horizontal; set location [list $::die_ux $position] }
      south { set layer $::pin_layer_vertical; set location [list $position 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
set side_pitch [expr {8 * $horizontal_pitch}]
set bottom_pitch [expr {5 * $site_width}]

set sample_pins [concat [lreverse [bus smp_data 8]] [lreverse [bus smp_beam 3]] smp_valid clk_rd rst_rd_n]
set start [expr {$core_ly + $core_height / 2.0 - [lsearch $sample_pins clk_rd] * $side_pitch}]
place_pin_line $sample_pins west $start $side_pitch

set decision_pins [concat dec_valid [bus dec_beam 3] dec_bit [bus dec_llr 6]]
set channel3_middle [expr {[dict get $row_y 5] + $sram_height + $channel_height / 2.0}]
set start [expr {$channel3_middle - ([llength $decision_pins] - 1) * $side_pitch / 2.0}]
place_pin_line $decision_pins east $start $side_pitch

set register_pins [concat clk_cfg rst_cfg_n cfg_req cfg_we [bus cfg_addr 12] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
set start [expr {$core_lx + ($west_width - ([llength $register_pins] - 1) * $bottom_pitch) / 2.0}]
place_pin_line $register_pins south $start $bottom_pitch

set test_pins [concat scan_mode scan_en [bus scan_in 9] [bus scan_out 9]]
set spine_middle [expr {($west_column_x + $sram_width + $east_column_x) / 2.0}]
set start [expr {$spine_middle - ([llength $test_pins] - 1) * $bottom_pitch / 2.0}]
place_pin_line $test_pins south $start $bottom_pitch

set pin_count [llength [concat $sample_pins $decision_pins $register_pins $test_pins]]
if {$pin_count != [llength [$block getBTerms]]} {
  error "$pin_count pins placed, the netlist has [llength [$block getBTerms]] ports"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
