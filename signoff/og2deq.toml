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

# the extra rules run on one core and take over an hour on this die
[decks]
extra_rules = false
