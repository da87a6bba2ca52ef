source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

# supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with the supply pins on TopMetal1
# Metal5 straps are laid over the SRAMs alone. Metal5 runs parallel to the
# rails, so core straps there would carry no rail current and would block the
# rail via stacks and the channel buses.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName] [[$iterm getMTerm] getName] is not connected"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are not connected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
