# clocks
create_clock -name clk_rd -period $clk_rd_period [get_ports clk_rd]
create_clock -name clk_cfg -period $clk_cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [get_clocks clk_rd]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_rd clk_cfg}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls held at 0 in func and at 1 in shift
set_case_analysis $test_value [get_ports scan_mode]
# scan_en opens every clock gate and selects the scan inputs when 1
set_case_analysis $test_value [get_ports scan_en]

# boundary drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set rd [at_mean_arrival clk_rd]
set cfg [at_mean_arrival clk_cfg]

# samples
set_input_delay {*}$rd -max $sample_in [get_ports smp_*]
set_input_delay {*}$rd -min 0.0 [get_ports smp_*]

# decisions
set_output_delay {*}$rd -max $decision_out [get_ports dec_*]
set_output_delay {*}$rd -min 0.0 [get_ports dec_*]

# register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg -max $register_in $cfg_inputs
set_input_delay {*}$cfg -min 0.0 $cfg_inputs
set_output_delay {*}$cfg -max $register_out $cfg_outputs
set_output_delay {*}$cfg -min 0.0 $cfg_outputs

# scan chains 0 to 7 on clk_rd, chain 8 on clk_cfg
set rd_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set rd_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$rd -max [expr {$test_share * $clk_rd_period}] $rd_chains
set_input_delay {*}$rd -min 0.0 $rd_chains
set_output_delay {*}$rd -max [expr {$test_share * $clk_rd_period}] $rd_chain_outputs
set_output_delay {*}$rd -min 0.0 $rd_chain_outputs
set_input_delay {*}$cfg -max [expr {$test_share * $clk_cfg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg -max [expr {$test_share * $clk_cfg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[8]}]

# The chains do not shift in func, where scan_en holds every scan flip-flop on its functional
# input. The scan ports carry no transfer there and get a bound of one period instead of a budget.
if {!$test_value} {
    # bound on the inputs of chains 0 to 7
    set_max_delay $clk_rd_period -from $rd_chains
    # bound on the outputs of chains 0 to 7
    set_max_delay $clk_rd_period -to $rd_chain_outputs
    # bound on the input of chain 8, in clk_cfg
    set_max_delay $clk_cfg_period -from [get_ports {scan_in[8]}]
    # bound on the output of chain 8, in clk_cfg
    set_max_delay $clk_cfg_period -to [get_ports {scan_out[8]}]
}

# test controls, timed to the faster clock where the case analysis leaves them free
set_input_delay {*}$rd -max [expr {$test_share * $clk_rd_period}] [get_ports {scan_mode scan_en}]
set_input_delay {*}$rd -min 0.0 [get_ports {scan_mode scan_en}]

# resets
# Both resets are asserted asynchronously and released through synchronizers. The input delay of 0
# only names the domain of each reset, and the bound keeps an assertion within one of its cycles.
set_input_delay {*}$rd 0.0 [get_ports rst_rd_n]
set_input_delay {*}$cfg 0.0 [get_ports rst_cfg_n]
set_max_delay $clk_rd_period -from [get_ports rst_rd_n]
# no hold requirement on an asynchronous assertion
set_false_path -hold -from [get_ports rst_rd_n]
# bound on rst_cfg_n as on rst_rd_n, in the clk_cfg domain
set_max_delay $clk_cfg_period -from [get_ports rst_cfg_n]
# no hold requirement on an asynchronous assertion
set_false_path -hold -from [get_ports rst_cfg_n]

# crossings between clk_rd and clk_cfg
# The clocks are asynchronous. Every path between them ends at a two-stage synchronizer or at a
# register loaded from a holding register under a synchronized request, so it is bounded to one
# clk_rd period to keep the bits of a word within one cycle of each other, without clock latency.
set_max_delay $clk_rd_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_rd]
# a crossing has no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_rd]
# the same bound for the status and acknowledge paths into clk_cfg
set_max_delay $clk_rd_period -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_cfg]
# a crossing has no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_cfg]
