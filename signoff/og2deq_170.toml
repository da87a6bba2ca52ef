include = ["signoff/og2deq_170.limits.toml", "signoff/og2deq_common.toml"]
design = "design.json"

# The 170 MHz grade is release 1.4's RTL through the whole flow at its own
# period, then the drain rounds of releases 1.5 and 1.6, so it has no [frozen] table,
# and its final netlist is judged against the synthesized netlist of this
# release's RTL.
[files]
synth = "build/synth/og2deq.v"
def = "build/og2deq_170/final/og2deq.def"
gds = "build/og2deq_170/final/og2deq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_RD_PERIOD = "5.882" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload at the grade's period, which the bench takes as a plusarg
[power]
workload = "test=workload +period_ns=5.882"

[decks]
extra_rules = false
