# Ogbomosho-2DEQ

Ogbomosho-2DEQ (`og2deq`) is the detector partition of an eight-beam archival
optical read channel on IHP SG13G2. It equalizes the beam-interleaved samples
of timing recovery in two dimensions toward a PR(1,2,2,1) target, detects
each track in three passes of a windowed 8-state max-log BCJR with
neighbor-track interference cancellation, and hands hard bits with 6-bit LLRs
to the RLL and ECC decoder in input order, one symbol per `clk_rd` cycle. It
holds twelve two-port 256 x 32 SRAMs.

![routed og2deq](doc/layout_routed.png)

The picture is the routed layout of runs r05 to r08 (drawn by
`make picture-routed`, supply grid left out): the SRAMs stand in two columns
of six rows, each pair of rows facing one lane's channel, with the equalizer
and register port on the west side and the output unit on the east. The
trial placement of run r02 is in `doc/layout_placed.png` (`make picture`).

## State

This is not yet release 1.0. The base revision (135 MHz) is signed off: the
whole run of the sign-off command ended in SIGNOFF PASS with 30 checks passed
in `func` and `shift` at the slow, typical and fast corners at commit 8f17e0c
(run r08), with its figures held to `runs/signoff.csv`. Run r09 rebuilt every
stage from a clean clone at commit dc1f79f, byte for byte the layout of runs
r05 to r08, and the base revision's whole sign-off on it ended in SIGNOFF
PASS again with the same figures (28 passed, `runs/r09_clean_checkout.rst`). The RTL is frozen at commit 34c4bf9; later RTL
commits changed comments only, with the same synthesized netlist.

The 140 MHz revision is the same layout after ECO round 1, which had nothing
to repair (round log `runs/eco140_rounds.csv`, written by `make eco` and
committed by `make round-log`). Its whole run at commit 88c8901 (run r08)
passed 29 checks at 7.142 ns and ended in SIGNOFF OPEN, so it is not signed
off. Its frozen check names the routed base database that the round starts
from, which the command cannot read ("incompatible database schema revision
0.139 > 0.129"). That stands in `signoff/pending` as a fault of the command,
with the ECO budget counter (`make eco-budget`, 0 of 83,369 instances
touched) in its place. The clock report, scan shift and idle power passed on
its layout at 7.142 ns (run r09).

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| `clk_rd`, base revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r08, 8f17e0c; r09, dc1f79f |
| `clk_rd`, ECO revision | 7.142 ns | setup slack +1.118 ns, hold +0.042 ns, every corner and mode | r08, 88c8901 |
| `clk_cfg` | 20 ns | met | r08, 8f17e0c |
| hold, every corner and mode | 0 ns | +0.042 ns (fast corner; +0.155 ns slow) | r08, 8f17e0c |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass | r08, 8f17e0c |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r07, 50cd9c5 |
| the same, ECO revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report-eco`) | r09, 8656eb4 |
| utilization at the floorplan | 53% | 52.96% | r02, 1d1cf1c |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, 1d1cf1c |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5 | r08, 8f17e0c |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,547 logic cells (69,409 with buffers and ties) | r08, 8f17e0c |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r08, 8f17e0c |
| idle power against full load | 15% | 4.4% (6.56 of 148.8 mW standard-cell power, `make idle-power`) | r07, 34c4bf9 |
| the same, ECO revision at 7.142 ns | 15% | 4.4% (6.75 of 154.3 mW, `make idle-power-eco`) | r09, dc1f79f |
| scan shift, both revisions | every chain | 9 chains, 13,584 flops, no mismatch (`make scan-shift`, `make scan-shift-eco`) | r07, r09 |
| static IR drop | 3% per rail | 0.07% VDD, 0.09% VSS (ideal supplies over the TopMetal1 pins) | r08, 8f17e0c |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 (and 0 markers from the kit's antenna deck made stricter) | r08, 8f17e0c |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r08, 88c8901 |
| gate simulation | every run | 24 of 24 (both revisions) | r08, 8f17e0c |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r08, 88c8901 |
| ECO instances added, resized or moved | 4% | 0 of 83,369 (`make eco-budget`, round log) | r07, 91ab69a; r09, dc1f79f |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um) | r09, dc1f79f |

## Closed and open

Closed: the specification (with its floorplan chapter) and interface, the
integration notes, the reference model with its cases and studies, the RTL of
every unit (frozen), the top-level bench (12 runs, also from random start
states) with coverage and mutants in CI, the four-state check, sizing (3 lanes
kept), floorplan, scan, power grid, placement, clock tree, routing, GDS and
the hand-off views of both revisions (`make views`), the whole sign-off of the
base revision with its recorded figures, the clock, scan-shift, idle-power and
ECO-budget scripts on both revisions, ECO round 1 of the 140 MHz revision with
its round log and equivalence proof, and all 16 review findings
(`doc/design_review.rst`).

Open:

- the frozen check of the 140 MHz revision, a fault of the command (above);
- a whole `make signoff` of both revisions from one clean checkout in one
  run: run r09 rebuilt the flow from a clean clone and signed off the base
  revision again (SIGNOFF PASS), but the 140 MHz revision's whole run on that
  build was not made;
- the release bars (`signoff run --release`) were not run on either
  revision, so there is no release 1.0 yet; the 140 MHz revision cannot pass
  them while its frozen row is open;
- a test that each root clock gate's enable falls at rest: a checker bound to
  the clock-gate cell was rejected by the command's design check
  (`bench/inside`), so mutants 9 and 99 still survive (verification plan,
  Mutants).

The runs are in `runs/`.

Known weaknesses: four surviving mutants cannot be seen at any port (two hold
a root clock gate open, two lose the reset of a flop whose source the reset
clears; see the verification plan, Mutants); the sign-off command's rtl check
proves all but 103 of 44,499 compare points and covers those by 64 random runs
of 20,000 cycles, while `make equivalence` proves the placed netlist equal to the
RTL in full; the kit's extra DRC rules were not run (over an hour on this die,
and a release of this size leaves them out as well); the metal density rules
were not run, since the block carries no metal fill; IR drop was judged with
ideal supplies over the TopMetal1 pins, not at the SoC's TopMetal2 crossings;
the Metal5 straps run only over the SRAMs, with TopMetal1 across the core; the
SRAM wrappers' read registers and the register port's holding registers have
no reset by design; hold slack at the fast corner is only +0.042 ns; the
Liberty views' area is the sum of the placed instances, not the outline.


## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, the sign-off command's bench, coverage and mutant checks, synthesis, floorplan, placement, equivalence, early sign-off and the floorplan check; ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when the content of its inputs changes |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make final`, `make eco` | clock tree, routing, GDS and views; the 140 MHz ECO rounds |
| `make views` | collects every view of both revisions into `build/views/og2deq/` and `build/views/og2deq_eco140/` |
| `make round-log` | copies the round log of `make eco` to `runs/eco140_rounds.csv` |
| `make signoff` | the sign-off command on both revisions and the project's own scripts on each (clock report, scan shift, idle power; ECO budget and equivalence for the 140 MHz revision); `SIGNOFF_FLAGS` and `ECO_SIGNOFF_FLAGS` pass `--record` or `--release` |
| `make early` | early sign-off on the placed design |
| `make model` | regenerates the test cases from the reference model |
| `make picture`, `make picture-routed` | draw `doc/layout_placed.png` and `doc/layout_routed.png` |

`build/` may be a link to a cache folder. Run one `make` at a time in a
checkout, since the stages' content stamps are shared. CI runs `.ci/run`,
which installs its Debian packages and calls `make ci`.

## Tools

The project needs the installed `signoff` command (the project's sign-off,
configured in `signoff/og2deq.toml` with the locked limits in
`signoff/og2deq.limits.toml`), OpenROAD, KLayout, Verilator, Yosys, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and how each step calls them are in
`tools/` (see `tools/README.rst`).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, schedule, memories,
  clocking, floorplan and power grid, budgets, sizes and the RTL freeze.
- `doc/integration.rst`: integration notes for the SoC team.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, bench runs and mutants.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table, a record of each run that decided something, and
  `runs/signoff.csv`, which the sign-off command's `--record` writes.
