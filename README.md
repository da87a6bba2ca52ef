# Ogbomosho-2DEQ

Ogbomosho-2DEQ (`og2deq`) is the detector partition of an eight-beam archival
optical read channel on IHP SG13G2. It equalizes the beam-interleaved samples
of timing recovery in two dimensions toward a PR(1,2,2,1) target, detects
each track in three passes of a windowed 8-state max-log BCJR with
neighbor-track interference cancellation, and hands hard bits with 6-bit LLRs
to the RLL and ECC decoder in input order, one symbol per `clk_rd` cycle. It
holds twelve two-port 256 x 32 SRAMs.

![routed og2deq](doc/layout_routed.png)

The picture is the routed layout of runs r05 to r10 (drawn by
`make picture-routed`, supply grid left out): the SRAMs stand in two columns
of six rows, each pair of rows facing one lane's channel, with the equalizer
and register port on the west side and the output unit on the east. The
trial placement of run r02 is in `doc/layout_placed.png` (`make picture`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_rd`, 135 MHz revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r10 |
| `clk_rd`, 140 MHz revision | 7.142 ns | setup slack +1.118 ns, hold +0.042 ns, every corner and mode | r10 |
| `clk_cfg` | 20 ns | met | r10 |
| hold, every corner and mode | 0 ns | +0.042 ns (fast corner; +0.155 ns slow) | r10 (slow figure r08) |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass | r10 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r10 |
| the same, 140 MHz revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report-eco`) | r10 |
| utilization at the floorplan | 53% | 52.96% (53.0% in the floorplan log of r10) | r02, r10 |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, r10 |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5 | r10 |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,547 logic cells (69,409 with buffers and ties) | r10 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r10 |
| idle power against full load | 15% | 4.4% (6.56 of 148.8 mW standard-cell power) (`make idle-power`) | r10 |
| the same, 140 MHz revision at 7.142 ns | 15% | 4.4% (6.75 of 154.3 mW standard-cell power) (`make idle-power-eco`) | r10 |
| root gates at rest | each enable low within its bound | 12 of 12 bench runs, longest falls 43, 165, 165 and 118 cycles against 64, 300, 300 and 160 (`make root-gates`) | r10 (CI) |
| scan shift, both revisions | every chain | 9 chains, 13,584 flops, no mismatch (`make scan-shift`, `make scan-shift-eco`) | r10 |
| static IR drop | 3% per rail | 0.09% (ideal supplies over the TopMetal1 pins) | r10 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 (and 0 markers from the kit's antenna deck made stricter, run r08) | r10 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r10 |
| gate simulation | every run | 24 of 24, both revisions | r10 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r10 |
| ECO instances added, resized or moved | 4% | 0 of 83,369 (`make eco-budget`, round log) | r10 |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um) | r10 |

## Release 1.0

This is release 1.0 of the block. It contains the RTL (frozen at commit
34c4bf9), the testbench with the reference model and its cases, the
constraints of the `func` and `shift` modes, the flow that rebuilds both
revisions from these files, the ECO scripts with the round log
(`runs/eco140_rounds.csv`), the sign-off configurations and the run records.
`make signoff` rebuilds the 135 MHz and the 140 MHz databases and judges both,
and `make views` collects each revision's views into `build/views/og2deq/`
and `build/views/og2deq_eco140/`.

The 135 MHz revision (`og2deq`) is signed off. The 140 MHz revision
(`og2deq_eco140`) is not signed off, though every target in the table holds
for it at 7.142 ns. Its frozen check names the routed base database that ECO
round 1 starts from, and the sign-off command cannot read that database
("incompatible database schema revision 0.139 > 0.129"). With the base DEF as
the start it stops with "frozen.start is the final layout itself", because
the round changed nothing. The check stands in `signoff/pending` as a fault
of the command, and the ECO budget counter (`make eco-budget`, 0 of 83,369
instances touched) takes its place.

The figures come from run r10 (`runs/r10_release.rst`). A clean clone of
commit 3237499 with an empty build folder ran
`make signoff SIGNOFF_FLAGS=--record THREADS=8`, which rebuilt every stage
from the committed files and ran both sign-offs and the project's own
scripts. The 135 MHz revision ended in SIGNOFF PASS (29 passed) and the
140 MHz revision in SIGNOFF OPEN (29 passed, open: frozen only). The release
bars (`signoff run --release`) then ran on that build, one revision at a
time. The 135 MHz revision passed them, SIGNOFF PASS with 30 checks, its
record check holding 21 figures to `runs/signoff.csv`
(`runs/excerpts/r10_release_base.txt`). The 140 MHz revision
failed them on the frozen check alone (SIGNOFF FAIL, 30 passed, failed:
frozen), since a release allows nothing open
(`runs/excerpts/r10_release_eco140.txt`). That is the one bar it misses, and
it stands in `signoff/pending` with its reason.

The sign-off command gives 176.1 mW for the workload run at 7.407 ns, which
is its energy (22,894 nJ) over the whole run of 130.0 us, start-up and drain
included. The idle-power script gives 231.8 mW, 148.8 of it in the standard
cells and 82.9 in the SRAMs, over the steady window of 8.6 to 107.7 us
(22,960 nJ). The two energies agree within 0.3% (run r10).

## Closed and open

Closed: the specification (with its floorplan chapter) and interface, the
integration notes, the reference model with its cases and studies, the RTL of
every unit (frozen), the top-level bench (12 runs, also from random start
states) with coverage and mutants in CI, the four-state check and the
root-gate check, sizing (3 lanes kept), floorplan, scan, power grid,
placement, clock tree, routing, GDS and the views of both revisions, the
sign-off of the 135 MHz revision with its recorded figures, the clock,
scan-shift, idle-power and ECO-budget scripts on both revisions, ECO round 1
of the 140 MHz revision with its round log and equivalence proof, and all 16
review findings (`doc/design_review.rst`).

Open:

- the frozen check of the 140 MHz revision, a fault of the command (above),
  so that revision is not signed off and fails the release bars;
The runs are in `runs/`.

Known weaknesses:

- Four mutants survive the sign-off command's port-only bench. Two hold a root
  clock gate open, and the root-gate check catches both in every run. The
  other two lose the reset of a flip-flop whose source the reset clears, and
  that they change no port rests on reading the RTL, with no proof (see the
  verification plan, Mutants).
- The command's rtl check proves all but 103 of 44,499 compare points and
  covers those by 64 random runs of 20,000 cycles. `make equivalence` proves
  the placed netlist equal to the RTL in full.
- The kit's extra DRC rules were not run (over an hour on this die), and the
  metal density rules were not run, since the block carries no metal fill.
- IR drop was judged with ideal supplies over the TopMetal1 pins, not at the
  SoC's TopMetal2 crossings.
- The Metal5 straps run only over the SRAMs, with TopMetal1 across the core.
- The SRAM wrappers' read registers and the register port's holding registers
  have no reset by design.
- Hold slack at the fast corner is only +0.042 ns.
- The Liberty views' area is the sum of the placed instances, not the outline.
- The power figures are estimates at the typical corner from zero-delay
  activity, so glitch power is left out.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, the four-state runs, the root-gate check and its self-test, the sign-off command's bench, coverage and mutant checks, synthesis, floorplan, placement, equivalence, early sign-off and the floorplan check; ends with `N passed, N failed` |
| `make root-gates`, `make root-gates-selftest` | every bench run with the root-gate watch bound into the RTL, and the check's own test on a short bound and mutants 9 and 99 |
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
