include = ["signoff/og2deq.limits.toml", "signoff/og2deq_common.toml"]
design = "design.json"
name = "og2deq_full_deck"

# The kit's whole DRC deck, main and extra rules, on the GDS of one revision
# (-D layout=build/og2deq_170/final for the 170 MHz grade). Only drc is run
# with this file, on one core, since the extra rules take hours on this die.
[vars]
layout = "build/final"

[files]
synth = "build/synth/og2deq.v"
def = "$layout/og2deq.def"
gds = "$layout/og2deq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
