# Ogbomosho-2DEQ

Ogbomosho-2DEQ (`og2deq`) is the detector partition of an eight-beam archival
optical read channel on IHP SG13G2. It equalizes the beam-interleaved samples
of timing recovery in two dimensions toward a PR(1,2,2,1) target, detects
each track in three passes of a windowed 8-state max-log BCJR with
neighbor-track interference cancellation, and hands hard bits with 6-bit LLRs
to the RLL and ECC decoder in input order, one symbol per `clk_rd` cycle. It
holds twelve two-port 256 x 32 SRAMs.

![routed og2deq](doc/layout_routed.png)

The picture is the routed release 1.3 base (drawn by `make picture-routed`,
supply grid left out): the SRAMs stand in two columns of six rows, each pair
of rows facing one lane's channel, with the equalizer and register port on
the west side and the output unit on the east. `doc/layout_spares.png`
(`make picture-spares`) shows the same base with its 56 spare-cell clusters
marked, `doc/layout_170.png` (`make picture-170`) the routed 170 MHz grade
`og2deq_170`, and the trial placement of run r02 is in `doc/layout_placed.png`
(`make picture`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_rd`, 135 MHz revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r20, r24 |
| `clk_rd`, 140 MHz revision | 7.142 ns | setup slack +1.118 ns, hold +0.041 ns, every corner and mode | r20, r24 |
| `clk_rd`, 170 MHz grade `og2deq_170` | 5.882 ns | setup slack +0.025 ns, hold +0.065 ns, every corner and mode | r24 |
| `clk_cfg` | 20 ns | met | r24 |
| hold, every corner and mode | 0 ns | +0.041 ns on the 135 and 140 MHz levels and +0.065 ns on `og2deq_170` (fast corner; +0.155 ns slow on the base, r08) | r24 |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass on all three levels | r24 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r20, r24 |
| the same, 140 MHz revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report-eco`) | r20, r24 |
| the same, `og2deq_170` at 5.882 ns, SRAM clock pins included | 3.0 ns / 0.6 ns | 2.010 ns / 0.531 ns (`make clock-report-170`) | r24 |
| SRAM ports of `og2deq_170` | read, write and hold met | read slack +0.025 ns or more on the 14 read ports, input setup 2.297 ns or more and fast-corner input hold +0.065 ns or more on all 24 (`make sram-ports-170`, `runs/og2deq_170_sram_ports.csv`) | r24 |
| utilization at the floorplan | 53% | 52.96% (53.0% in the floorplan log of r10) | r02, r10 |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, r10 |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5, all three levels | r24 |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,547 logic cells (69,409 with buffers and ties); `og2deq_170`, synthesized at 5.882 ns: 66,350 (69,935) | r10, r24 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r24 |
| idle power against full load | 15% | 4.4% (6.56 of 148.8 mW standard-cell power) (`make idle-power`) | r20, r24 |
| the same, 140 MHz revision at 7.142 ns | 15% | 4.4% (6.76 of 154.3 mW standard-cell power) (`make idle-power-eco`) | r20, r24 |
| the same, `og2deq_170` at 5.882 ns | 15% | 4.0% (7.56 of 188.2 mW standard-cell power) (`make idle-power-170`) | r24 |
| root gates at rest | each enable low within its bound | 12 of 12 bench runs, longest falls 43, 165, 165 and 118 cycles against 64, 300, 300 and 160 (`make root-gates`) | r10 (CI) |
| scan shift, all three levels | every chain | 9 chains, 13,584 flops, no mismatch; the 56 spare flip-flops stay out of the chains, tied (`make scan-shift`, `make scan-shift-eco`, `make scan-shift-170`) | r21, r24 |
| static IR drop | 3% per rail | 0.09%, and 0.095% for `og2deq_170` at 5.882 ns (ideal supplies over the TopMetal1 pins) | r20, r24 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 on all three levels (and 0 markers from the kit's antenna deck made stricter, run r08) | r24 |
| the kit's whole DRC deck, extra rules included | none | 0 markers of 862 rules and 0 errors of the extra rules on the release 1.3 base and 140 MHz GDS (`make full-deck`, `make full-deck-eco140`); 0 markers and 0 errors of the extra rules on the `og2deq_170` GDS (`make full-deck-170`, 8,075 s) | r22, r25 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r24 |
| gate simulation | every run | 24 of 24, all three levels | r24 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; both planted faults of release 1.2 caught | r24 |
| ECO instances added, resized or moved, against release 1.1 | 4% | 906 of 83,369 (1.09%) at 135 and 140 MHz (`make eco-budget-function`, `make eco-budget`, round logs); `og2deq_170` is not an ECO | r19, r24 |
| spare cells | the plan's 56 clusters, reach 277 um | 896 in 56 clusters on each level; reach 263.6 um (base), 251.3 um (`og2deq_170`, `make spare-count-170`) | r19, r24 |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um), the same on every level | r10, r24 |

## Release 1.4

This is release 1.4 of the block. It changes neither the function nor the
RTL (`ID` stays 0x4F32_0302), keeps the 135 and 140 MHz revisions of release
1.3 byte for byte, and delivers the 170 MHz grade as a level of its own,
`og2deq_170`, built again from the RTL at 5.882 ns with a clock tree designed
for the SRAM read paths. It replaces release 1.3's 170 MHz ECO revision,
`og2deq_eco170`, whose frozen tree left its SRAM read paths 0.111 ns short
(best period 5.993 ns, runs r11, r12 and r20).

- `make og2deq-170` runs the committed flow from synthesis at the level's
  period, with `CLK_RD_PERIOD` and `CLOCK_PLAN` as settings of its own, into
  `build/og2deq_170/`. The outline, SRAM places, pins and power grid come out
  as in the base (the DEF's `PINS` and `SPECIALNETS` byte for byte).
- The clock-tree stage (`flow/sram_read_clock.tcl`) gives each SRAM port a
  tap of its own, delays the read registers on leaves of their own up to the
  latest flip-flop, and moves a read port's SRAM clock earlier only for the
  rest, within 0.47 ns of the latest flip-flop; the ten write-only ports keep
  the base's taps (specification, Clocking, SRAM read ports at 170 MHz).
  Four trials led there (run r23).
- The spare round runs on its routed layout unchanged: 56 clusters, 896
  instances, largest distance 251.3 um.
- CI takes about 12 minutes instead of 31 on 8 busy cores: the sign-off
  command's bench, coverage and mutants run beside the other steps with 12
  jobs, the unit tests joined CI, and the planted faults moved to
  `make signoff` (verification plan, CI).

| Level | `clk_rd` | Verdict (run r24, commit 238bb7c) | Release bars (`signoff run --release`, run r24) |
|---|---|---|---|
| `og2deq` | 7.407 ns | SIGNOFF PASS, 30 passed (lock, rebuilt, levels N/A; record N/A with `--record`) | SIGNOFF PASS, 31 passed, record 21 of 21 |
| `og2deq_eco140` | 7.142 ns | SIGNOFF PASS, 30 passed, frozen 7 of 7 with the spare exception | SIGNOFF PASS, 31 passed, record 21 of 21 |
| `og2deq_170` | 5.882 ns | SIGNOFF PASS, 29 passed (lock, frozen, rebuilt, levels N/A; record N/A with `--record`) | SIGNOFF PASS, 30 passed, record 21 of 21 |

All three levels are signed off, and nothing stands in `signoff/pending`.
The verdicts come from run r24 (`runs/r24_release_1_4.rst`): two clean clones
of commit 238bb7c, each with an empty build folder and an empty `HOME`, ran
`make signoff` with `SIGNOFF_FLAGS=--record`, one for the base and 140 MHz revisions and one for
`og2deq_170`, one after the other. The base and 140 MHz DEF files came out
byte for byte as in run r20. The commits after 238bb7c add the SRAM port
table (`make sram-ports-170`, run on the same clone's files) and a check of
the Liberty views' minimum period to `make views`, take `og2deq_eco170` out
of `make signoff` and `make views`, change CI's schedule, and change
documents, run records and recorded figures only. The
kit's whole DRC deck on the `og2deq_170` GDS is run r25. Release 1.3 is built
from commit 42f6632, release 1.2 from commit d425525 and release 1.1 from
commit c078f7e.

## Closed and open

Closed: the specification (with its floorplan, clocking with the SRAM
read-port plan of the 170 MHz grade, parasitic corners and ECO revisions
chapters, the RTL changes after the freeze, the functional round, the
spare-cell plan and the 170 MHz speed grade) and interface, the integration
notes for the three levels with their spare-cell section, the reference model
with its cases and studies, the RTL of every unit (frozen, with the one
release 1.2 change after the freeze), the top-level bench (12 runs, also from
random start states) with coverage and mutants in CI and the two planted
faults of release 1.2 in `make signoff`, the unit tests in `make unit` and
CI, the four-state check and the root-gate check, sizing (3 lanes kept),
floorplan, scan, power grid, placement, clock tree, routing, GDS and the
views of the three levels, the functional and spare rounds with their round
logs, touched list and spare list, the 140 MHz timing round with its round
log and equivalence proof, `og2deq_170` from synthesis to GDS with its spare
round, SRAM port table and equivalence proof, the sign-off of all three
levels with their recorded figures and release bars, the clock, scan-shift,
idle-power, ECO-budget and spare-count scripts, CI's per-step times before
and after (verification plan, CI), and all 19 review findings
(`doc/design_review.rst`).

Open: nothing; `signoff/pending` is gone with its last row, the setup miss of
release 1.3's 170 MHz ECO revision, which `og2deq_170` replaces.

The runs are in `runs/`.

Known weaknesses:

- Four mutants survive the sign-off command's port-only bench. Two hold a root
  clock gate open, and the root-gate check catches both in every run. The
  other two lose the reset of a flip-flop whose source the reset clears, and
  that they change no port rests on reading the RTL, with no proof (see the
  verification plan, Mutants).
- The command's rtl check leaves some compare points to 64 random runs of
  20,000 cycles: 105 of 44,499 for `og2deq_170` in run r24, 106 in runs
  r17 and r20, 103 in runs r10 to r14, and 410 in a check of commit fd4758b
  on another machine. The count depends on the time each proof gets and
  varies from run to run. `make equivalence`, `make equivalence-function`,
  `make equivalence-eco` and `make equivalence-170` prove the netlists equal
  to the RTL in full.
- The two planted faults of release 1.2 run in `make signoff` and in the
  release bars, not in CI, so a bench change that lets one of them pass shows
  only there (verification plan, CI). The unit tests call Verilator
  themselves rather than the flow's simulator.
- `og2deq_170` meets 5.882 ns with +0.025 ns of setup slack, on lane 2's
  forward-metric a read port, and uses 0.531 ns of the 0.6 ns skew, so its
  margin is small; its next paths are lane 3's LLR sums at +0.09 ns
  (specification, 170 MHz speed grade).
- `og2deq_170`'s SRAM port table judges nothing: the sign-off command's
  timing checks judge those paths, and the table gives their figures by port.
- The spare clusters reach every logic cell within 263.6 um (251.3 um in
  `og2deq_170`); a fix that needs
  more than the cells of one or two clusters, or a spare flip-flop on a scan
  chain, changes more than metal or changes the clock tree (integration
  notes, Spare cells).
- The frozen checks of the base and 140 MHz revisions except the cells named
  `spare_*`, since the command counts each tied spare flip-flop as an added
  clock sink.
- Where two SRAM rows stand back to back (y = 603.54 and 1,195.74 um, in
  both columns), the kit's deck reports 4,138 `M2.b` and 16 `NW.b1` items
  between the two macros' own shapes, 0.06 um apart across the shared edge.
  The sign-off command takes the SRAMs as black boxes and passes them, and no
  project check judges them, so a chip-level DRC with the SRAM layouts merged
  would see them. Every level shares them, since they come from the floorplan
  of release 1.0 (run r25).
- The metal density rules were not run, since the block carries no metal
  fill.
- IR drop was judged with ideal supplies over the TopMetal1 pins, not at the
  SoC's TopMetal2 crossings.
- The Metal5 straps run only over the SRAMs, with TopMetal1 across the core.
- The SRAM wrappers' read registers and the register port's holding registers
  have no reset by design.
- Hold slack at the fast corner is only +0.041 ns (+0.065 ns in
  `og2deq_170`).
- The slow and fast parasitics scale capacitance only, so wire resistance at
  125 C and the kit's resistance corners are left out (specification,
  Parasitic corners).
- The Liberty views' area is the sum of the placed instances, not the outline.
- The power figures are estimates at the typical corner from zero-delay
  activity, so glitch power is left out.
- The lock check of the sign-off command finds no locked copy to compare
  against in a clone that stands alone, and reads N/A there.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: the sign-off command's bench, coverage and mutant checks, and beside them model checks, the four-state runs, the root-gate check and its self-test, synthesis, floorplan, placement, equivalence, early sign-off, the floorplan check and the unit tests, all on the RTL of releases 1.2 and 1.3; ends with `N passed, N failed` |
| `make root-gates`, `make root-gates-selftest` | every bench run with the root-gate watch bound into the RTL, and the check's own test on a short bound and mutants 9 and 99 |
| `make synth`, `make floorplan`, `make place` | the flow stages on the release 1.2 and 1.3 RTL, each redone only when the content of its inputs changes |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make release-1.1` | the release 1.1 layout from the RTL of commit c078f7e, through every stage to GDS under `build/release_1_1/`, checked byte for byte against runs r10 and r14 |
| `make function`, `make release-1.2` | the functional round on that layout, finished in `build/release_1_2/final/` and checked byte for byte against runs r16 and r17 |
| `make spare`, `make final` | the spare round on the release 1.2 base and the release 1.3 base views in `build/final/` |
| `make eco` | the 140 MHz timing round on the base and its views |
| `make og2deq-170` | the 170 MHz grade from the RTL at 5.882 ns with the SRAM read-port clock plan, its spare round and its views in `build/og2deq_170/final/` |
| `make equivalence-function`, `make equivalence-release-1.1` | the base netlist against the release 1.2 RTL, and against the release 1.1 RTL, which must fail at the changed registers |
| `make views` | collects every view of the three levels into `build/views/og2deq/`, `build/views/og2deq_eco140/` and `build/views/og2deq_170/` |
| `make round-log` | writes the round logs of the functional, spare and 140 MHz rounds to `runs/function_rounds.csv`, `runs/spare_rounds.csv` and `runs/eco140_rounds.csv`, the functional round's touched list to `runs/function_touched.txt`, and the spare list and reach to `runs/spare_cells.csv` and `runs/spare_reach.csv` (`runs/eco170_rounds.csv` is release 1.3's) |
| `make round-log-170`, `make sram-ports-log-170` | the spare round, spare list and reach of `og2deq_170` (`runs/og2deq_170_spare_*.csv`), and its SRAM port table from the sign-off run's parasitics (`runs/og2deq_170_sram_ports.csv`) |
| `make unit` | every unit test under `tests/unit` |
| `make signoff` | the unit tests, the sign-off command on the three levels and the project's own scripts on each (clock report, scan shift, idle power and equivalence; the ECO budget against release 1.1 for the two ECO levels; the spare count and SRAM port table for `og2deq_170`); `SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS` and `L170_SIGNOFF_FLAGS` pass `--record` or `--release`, `SIGNOFF_JOBS` sets the command's jobs, and `SIGNOFF_REVISIONS` picks levels among `base eco140 170` |
| `make full-deck`, `make full-deck-eco140`, `make full-deck-170` | the kit's whole DRC deck, extra rules included, on one core, on the GDS of one level (`signoff/og2deq_full_deck.toml`) |
| `make early` | early sign-off on the placed design |
| `make model` | regenerates the test cases from the reference model |
| `make picture`, `make picture-routed`, `make picture-spares`, `make picture-170` | draw `doc/layout_placed.png`, `doc/layout_routed.png`, `doc/layout_spares.png` and `doc/layout_170.png` |

`build/` may be a link to a cache folder. Run one `make` at a time in a
checkout, since the stages' content stamps are shared. CI runs `.ci/run`,
which installs its Debian packages and calls `make ci`.

## Tools

The project needs the installed `signoff` command (the project's sign-off,
configured in `signoff/og2deq.toml`, `signoff/og2deq_eco140.toml` and
`signoff/og2deq_170.toml` with the locked limits in
`signoff/og2deq.limits.toml` and `signoff/og2deq_170.limits.toml`), git with the repository's history back to
commit c078f7e (for the release 1.1 layout), OpenROAD, KLayout, Verilator,
Yosys, Python 3 with NumPy, `patch`, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and how each step calls them are in
`tools/` (see `tools/README.rst`).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, schedule, memories,
  clocking, floorplan and power grid, budgets, parasitic corners, sizes, the
  RTL freeze with the changes after it, the ECO revisions with the
  functional round and the spare cells, and the 170 MHz speed grade.
- `doc/integration.rst`: integration notes for the SoC team.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, bench runs and mutants.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table, a record of each run that decided something, the
  round logs of the functional, spare and timing rounds, the functional
  round's touched list and the spare list (written by `make round-log`), the
  spare round and SRAM port table of `og2deq_170`, and `runs/signoff.csv`,
  which the sign-off command's `--record` writes.
