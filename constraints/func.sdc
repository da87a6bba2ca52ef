# the 140 MHz revision sets CLK_RD_PERIOD
set clk_rd_period 7.407
if {[info exists ::env(CLK_RD_PERIOD)]} {
    set clk_rd_period $::env(CLK_RD_PERIOD)
}
set clk_cfg_period 20.0
set test_value 0

# port budgets in ns
set sample_in 2.9
set decision_out 3.6
set register_in 9.0
set register_out 9.0
set test_share 0.25

source [file join [file dirname [info script]] og2deq.sdc]
