source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IN_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# routed layout with wires but no supply grid
set routed [info exists ::env(ROUTED)]
if {$routed} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
# the spare cells in the highlight colour, over the placed cells
set spares [info exists ::env(SPARES)]
if {$spares} {
  set count [select -type Inst -name spare_* -highlight 0]
  if {$count == 0} { error "no spare cells to mark" }
  puts "picture: $count spare cells marked"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set resolution 2.0
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(OUT_IMAGE)

if {$routed || $spares} { exit }

gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution $resolution [file rootname $::env(OUT_IMAGE)]_density.png
