include = ["signoff/og2deq.limits.toml", "signoff/og2deq_common.toml"]
design = "design.json"
name = "og2deq_eco140"

[files]
synth = "build/synth/og2deq.v"
def = "build/eco140/final/og2deq.def"
gds = "build/eco140/final/og2deq.gds"

# the ECO revision's clk_rd period, 3.7% above the base revision's
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_RD_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the rounds start from the routed base revision's database and may only
# resize, buffer and legalize around what they add
[frozen]
start = "build/final/og2deq.odb"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "RTL, floorplan, macros, grid, ports and pin order, clock gates and clock tree stay as in the base revision"

# the workload at the revision's period, which the bench takes as a plusarg
[power]
workload = "test=workload +period_ns=7.142"

# the revision's own target
[[goal]]
figure = "period_clk_rd_ns"
max = 7.142

[decks]
extra_rules = false
