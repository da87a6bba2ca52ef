set clk_rd_period 40.0
set clk_cfg_period 40.0
set test_value 1

# the tester takes a quarter of the shift period at every port
set sample_in 10.0
set decision_out 10.0
set register_in 10.0
set register_out 10.0
set test_share 0.25

source [file join [file dirname [info script]] og2deq.sdc]
