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

The base revision (135 MHz) is signed off: the whole run of the sign-off
command ended in SIGNOFF PASS with 29 checks passed in `func` and `shift` at
the slow, typical and fast corners, first at commit 50cd9c5 (run r07), where
its figures were recorded in `runs/signoff.csv`, and again at commit 8f17e0c
with the final bench (run r08), where the record check held its figures to
that file. The RTL is frozen at commit 34c4bf9.

The 140 MHz revision is the same layout after ECO round 1, which had nothing
to repair. Its whole run at commit 88c8901 (run r08) passed 29 checks at
7.142 ns and ended in SIGNOFF OPEN: its frozen check cannot run, because the
command will not compare a layout with itself, and it stands in
`signoff/pending` as a fault of the command, with the ECO budget counter
(`make eco-budget`, 0 of 83,369 instances touched) in its place.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| `clk_rd`, base revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r08, 8f17e0c |
| `clk_rd`, ECO revision | 7.142 ns | setup slack +1.118 ns, hold +0.042 ns, every corner and mode | r08, 88c8901 |
| `clk_cfg` | 20 ns | met | r08, 8f17e0c |
| hold, every corner and mode | 0 ns | +0.042 ns (fast corner; +0.155 ns slow) | r08, 8f17e0c |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass | r08, 8f17e0c |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r07, 50cd9c5 |
| utilization at the floorplan | 53% | 52.96% | r02, 1d1cf1c |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, 1d1cf1c |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5 | r08, 8f17e0c |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,547 logic cells (69,409 with buffers and ties) | r08, 8f17e0c |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r08, 8f17e0c |
| idle power against full load | 15% | 4.4% (6.56 of 148.8 mW standard-cell power, `make idle-power`) | r07, 34c4bf9 |
| static IR drop | 3% per rail | 0.07% VDD, 0.09% VSS (ideal supplies over the TopMetal1 pins) | r08, 8f17e0c |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 (and 0 markers from the kit's antenna deck made stricter) | r08, 8f17e0c |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r08, 88c8901 |
| gate simulation | every run | 24 of 24 (both revisions) | r08, 8f17e0c |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r08, 88c8901 |
| ECO instances added, resized or moved | 4% | 0 of 83,369 (`make eco-budget`) | r07, 91ab69a |

## Closed and open

Closed: the specification and interface, the reference model with its cases
and studies, the RTL of every unit (frozen), the top-level bench (12 runs,
also from random start states) with coverage and mutants in CI, the
four-state check, sizing (3 lanes kept), floorplan, scan, power grid,
placement, clock tree, routing, GDS and hand-off views, the whole sign-off of
the base revision with its recorded figures, the clock, scan-shift,
idle-power and ECO-budget scripts, ECO round 1 of the 140 MHz revision with
its equivalence proof, and all 16 review findings (`doc/design_review.rst`).

Open: the frozen check of the 140 MHz revision, listed as a fault of the
command (above). The runs are in `runs/`.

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
no reset by design.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, the sign-off command's bench, coverage and mutant checks, synthesis, floorplan, placement, equivalence, early sign-off and the floorplan check; ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when the content of its inputs changes |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make final`, `make eco` | clock tree, routing, GDS and views; the 140 MHz ECO rounds |
| `make signoff` | the sign-off command on both revisions and the project's own scripts (clock report, scan shift, idle power, ECO budget) |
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
  clocking, budgets, sizes and the RTL freeze.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, bench runs and mutants.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table, a record of each run that decided something, and
  `runs/signoff.csv`, which the sign-off command's `--record` writes.
