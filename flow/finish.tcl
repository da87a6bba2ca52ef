set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set design [file join $out_dir $top_module]
set corner_libs [dict create \
  slow $slow_libs \
  typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast $fast_libs]

# The kit's extraction rules hold one nominal model, so the slow and fast
# parasitics take its capacitance 12% up and down.
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Liberty view of one corner
# Each corner is written in a separate session, because with several corners
# loaded the fast view took the slow clock-to-output times. The boundary
# drivers are left out, since the SoC supplies them from its own cells.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
  read_db $design.odb
  read_spef ${design}_$corner.spef
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module ${design}_$corner.lib
  exit
}

# constraints of one mode after the clock tree
if {[info exists ::env(VIEW_MODE)]} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  read_db $design.odb
  foreach corner {slow fast} { read_spef -corner $corner ${design}_$corner.spef }
  set ::clock_tree_built 1
  read_sdc [file join $flow_dir .. constraints $::env(VIEW_MODE).sdc]
  write_sdc ${design}_$::env(VIEW_MODE).sdc
  exit
}

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
file mkdir $out_dir

# database, layout and netlist without the fill cells
write_db $design.odb
write_def $design.def
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $design.v

# The abstract blocks every layer that the block uses over its whole outline,
# so that the SoC routes nothing between the block's own shapes.
write_abstract_lef -bloat_occupied_layers $design.lef

# parasitics by corner
extract_parasitics -ext_model_file $rcx_rules
write_spef ${design}_typical.spef
set stream [open ${design}_typical.spef]
set nominal [read $stream]
close $stream
if {[string first "*C_UNIT 1 PF" $nominal] < 0} { error "the SPEF has no *C_UNIT 1 PF line to scale" }
foreach {corner scale} $capacitance_scale {
  if {$corner eq "typical"} { continue }
  set stream [open ${design}_$corner.spef w]
  puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $stream
}

# timing views and constraints
set tool [info nameofexecutable]
foreach corner [dict keys $corner_libs] {
  file delete ${design}_$corner.lib
  exec env VIEW_CORNER=$corner $tool -no_init -exit [info script] >@ stdout 2>@ stderr
  if {![file exists ${design}_$corner.lib]} { error "no Liberty view was written for $corner" }
}
foreach mode {func shift} {
  file delete ${design}_$mode.sdc
  exec env VIEW_MODE=$mode $tool -no_init -exit [info script] >@ stdout 2>@ stderr
  if {![file exists ${design}_$mode.sdc]} { error "no constraints were written for $mode" }
}

# GDS with the kit's cells and SRAM
exec $::env(PYTHON_EXE) [file join $flow_dir gds.py] --def $design.def --top $top_module --out $design.gds \
  --map $platform_dir/sg13g2.map --lef $tech_lef --lef $cell_lef --lef $sram_lef \
  --gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  --gds $sram_dir/gds/$sram_master.gds >@ stdout 2>@ stderr
