# platform
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# corners
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# layers
set signal_layers Metal2-Metal5
set max_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# floorplan
set top_module og2deq
set site CoreSite
set utilization 0.53
set aspect_ratio 1.4
set core_margin 10.0
set macro_columns 2
set macro_rows 6

# relative widths of the west region, spine and east region, scaled to the
# core width that the two SRAM columns leave
set region_widths {west 270 spine 300 east 250}

# SRAM row from the south, column, owner scope and store
# Odd rows are mirrored (MX) to face north and even rows face south, so that
# each pair of rows faces one channel.
set sram_sites {
  1 west g_lane[0] u_wb
  2 west g_lane[0] u_fma
  1 east g_lane[0] u_fmb
  2 east g_soft[0] u_ss
  3 west g_lane[1] u_wb
  4 west g_lane[1] u_fma
  3 east g_lane[1] u_fmb
  4 east g_soft[1] u_ss
  5 west g_lane[2] u_wb
  6 west g_lane[2] u_fma
  5 east g_lane[2] u_fmb
  6 east u_out u_rob
}

# keep-outs around each SRAM, wider on its pin edge for the pin escapes
set halo_pin_edge 10.0
set halo_side 5.0

# space between the back edges of the SRAM rows that face away from each other
# The SRAM's NWell and Metal4 reach its back edge, so rows that touch break
# NW.b and M2.b. 2 um covers NW.b1, 1.80 um of PWell between NWells of
# different nets.
set sram_back_gap 2.0

# power grid
set rail_width 0.44
set strap_tm1_width 4.0
set strap_tm1_pitch 75.6
set strap_tm1_offset 20.0
set sram_m5_width 1.6
set sram_m5_pitch 30.0
set sram_m5_offset 4.0

# scan chain clocks and cells
set scan_chain_clocks {clk_rd clk_rd clk_rd clk_rd clk_rd clk_rd clk_rd clk_rd clk_cfg}
set scan_band_width 20.0
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# placement and port register regions
set place_density 0.55
set port_region_depth 40.0
set port_region_margin 20.0
set setup_periods {7.407 7.142}
if {[info exists ::env(CLK_RD_PERIOD)]} { set setup_periods [list $::env(CLK_RD_PERIOD)] }
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# routing estimate
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
