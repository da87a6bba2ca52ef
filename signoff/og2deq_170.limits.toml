# Ogbomosho-2DEQ, 170 MHz speed grade built from the RTL: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 65000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk_rd"]
modes = ["func"]
period_ns = 5.882
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_rd"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# functional port budgets
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# tester budgets in scan shift, a quarter of the 40 ns shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads at the partition boundary, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained throughput of the workload run, output symbols per 1000 cycles
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

# outline at the RTL freeze: 53% starting utilization at 1.4:1
[[goal]]
figure = "die_area_um2"
min = 4500000
max = 4525000
