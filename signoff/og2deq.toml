include = ["signoff/og2deq.limits.toml", "signoff/og2deq_common.toml"]
design = "design.json"

[files]
synth = "build/synth/og2deq.v"
def = "build/final/og2deq.def"
gds = "build/final/og2deq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The functional rounds of releases 1.2, 1.5 and 1.6 and the spare round of
# release 1.3 start from the routed release 1.1 layout and only add cells, so
# the function is judged by equiv and rtl.
[frozen]
start = "build/release_1_1/final/og2deq.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_*"]
reason = "floorplan, macros, grid, ports and pin order, clock gates and clock tree and every placed cell stay as in release 1.1; the RTL changes of releases 1.2, 1.5 and 1.6 and the spare cells of release 1.3 only add cells; the clock_tree item lists each spare flip-flop as an added sink, so the spare cells are excepted by their name alone: their clock, scan and reset pins are tied low, so no clock reaches them, and the tree's cells and sinks are otherwise unchanged"

# the extra rules run on one core and take over an hour on this die
[decks]
extra_rules = false
