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

# The 140 MHz layout is the release 1.6 base after its timing round, so it
# starts from the routed release 1.1 layout too, and its function is judged by
# equiv and rtl.
[frozen]
start = "build/release_1_1/final/og2deq.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_*"]
reason = "floorplan, macros, grid, ports and pin order, clock gates and clock tree and every placed cell stay as in release 1.1; the functional and spare rounds only add cells, and the timing round may only resize, buffer and legalize around what it adds; the clock_tree item lists each spare flip-flop as an added sink, so the spare cells are excepted by their name alone: their clock, scan and reset pins are tied low, so no clock reaches them, and the tree's cells and sinks are otherwise unchanged"

# the workload at the revision's period, which the bench takes as a plusarg
[power]
workload = "test=workload +period_ns=7.142"

# the revision's own target
[[goal]]
figure = "period_clk_rd_ns"
max = 7.142

[decks]
extra_rules = false
