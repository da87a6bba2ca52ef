include = ["signoff/og2deq.limits.toml", "signoff/og2deq_common.toml"]
design = "design.json"
name = "og2deq_eco170"

# the 170 MHz revision's clk_rd period; -D period=NS times the same layout at
# another period
[vars]
period = "5.882"

[files]
synth = "build/synth/og2deq.v"
def = "build/eco170/final/og2deq.def"
gds = "build/eco170/final/og2deq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_RD_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the timing rounds start from the routed release 1.3 base, spare cells
# included, whose DEF the command reads, and may only resize, buffer and
# legalize around what they add
[frozen]
start = "build/final/og2deq.def"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "logic, floorplan, macros, grid, ports and pin order, clock gates and clock tree stay as in the release 1.3 base"

# the workload at the revision's period, which the bench takes as a plusarg
[power]
workload = "test=workload +period_ns=$period"

# the revision's own target
[[goal]]
figure = "period_clk_rd_ns"
max = 5.882

[decks]
extra_rules = false
