set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Cells kept out of synthesis. The clock gate without a test pin would stay shut in shift, scan
# flip-flops come only from the scan swap after the floorplan, delay cells are for hold repair, the
# signal holder and the three-state drivers have no use in a design without buses.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_sighold
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# registers as written, never complemented, for the proofs and the crossing check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates for register enables
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top og2deq -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/og2deq.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt

# counts with and without buffers and ties, as the size check takes them
set cells 0
set logic 0
set cell_area 0.0
set macro_area 0.0
set channel [open $out/cells.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} continue
    lassign $line count area cell
    if {[string match sg13g2_* $cell]} {
        incr cells $count
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {^sg13g2_(buf|tie)} $cell]} {
            incr logic $count
        }
    } elseif {[string match RM_IHPSG13_* $cell]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
close $channel
set channel [open $out/counts.txt w]
puts $channel "cells $cells"
puts $channel "cells_without_buffers_ties $logic"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "sram_area_um2 %.1f" $macro_area]
close $channel
