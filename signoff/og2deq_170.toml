include = ["signoff/og2deq_170.limits.toml", "signoff/og2deq_common.toml"]
design = "design.json"

# The 170 MHz grade is built from this release's RTL through the whole flow
# at its own period, so it has no [frozen] table.
[files]
synth = "build/og2deq_170/synth/og2deq.v"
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
