# Ogbomosho-2DEQ

Ogbomosho-2DEQ (`og2deq`) is the detector partition of an eight-beam archival
optical read channel on IHP SG13G2. It equalizes the beam-interleaved samples
of timing recovery in two dimensions toward a PR(1,2,2,1) target, detects
each track in three passes of a windowed 8-state max-log BCJR with
neighbor-track interference cancellation, and hands hard bits with 6-bit LLRs
to the RLL and ECC decoder in input order, one symbol per `clk_rd` cycle. It
holds twelve two-port 256 x 32 SRAMs.

![routed og2deq](doc/layout_routed.png)

The picture is the routed release 1.6 base (drawn by `make picture-routed`,
supply grid left out): the SRAMs stand in two columns of six rows, each pair
of rows facing one lane's channel, with the equalizer and register port on
the west side and the output unit on the east. `doc/layout_spares.png`
(`make picture-spares`) shows the same base with its 56 spare-cell clusters
marked, `doc/layout_170.png` (`make picture-170`) the routed 170 MHz grade
`og2deq_170`, and the trial placement of run r02 is in `doc/layout_placed.png`
(`make picture`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_rd`, 135 MHz revision | 7.407 ns | setup slack +1.329 ns, every corner and mode | r31 |
| `clk_rd`, 140 MHz revision | 7.142 ns | setup slack +1.064 ns, hold +0.041 ns, every corner and mode | r31 |
| `clk_rd`, 170 MHz grade `og2deq_170` | 5.882 ns | setup slack +0.025 ns, hold +0.065 ns, every corner and mode | r31 |
| `clk_cfg` | 20 ns | met | r31 |
| hold, every corner and mode | 0 ns | +0.041 ns on the 135 and 140 MHz levels and +0.065 ns on `og2deq_170` (fast corner; +0.155 ns slow on the base and the 140 MHz revision) | r31 |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass on all three levels | r31 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r31 |
| the same, 140 MHz revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report-eco`) | r31 |
| the same, `og2deq_170` at 5.882 ns, SRAM clock pins included | 3.0 ns / 0.6 ns | 2.010 ns / 0.531 ns (`make clock-report-170`) | r31 |
| SRAM ports of `og2deq_170` | read, write and hold met | read slack +0.025 ns or more on the 14 read ports, input setup 2.297 ns or more and fast-corner input hold +0.065 ns or more on all 24 (`make sram-ports-170`, `runs/og2deq_170_sram_ports.csv`) | r31 |
| utilization at the floorplan | 53% | 52.96% (53.0% in the floorplan log of r10) | r02, r10 |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, r10 |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5, all three levels | r31 |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,503 logic cells (69,481 with buffers and ties); `og2deq_170`, release 1.4's RTL synthesized at 5.882 ns: 66,350 (69,935), and the 23 cells of the two drain rounds | r24, r31 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r31 |
| idle power against full load | 15% | 4.4% (6.57 of 148.8 mW standard-cell power) (`make idle-power`) | r31 |
| the same, 140 MHz revision at 7.142 ns | 15% | 4.4% (6.76 of 154.3 mW standard-cell power) (`make idle-power-eco`) | r31 |
| the same, `og2deq_170` at 5.882 ns | 15% | 4.0% (7.56 of 188.2 mW standard-cell power) (`make idle-power-170`) | r31 |
| root gates at rest | each enable low within its bound | 12 of 12 bench runs, longest falls 43, 165, 165 and 118 cycles against 64, 300, 300 and 160 (`make root-gates`) | r10 (CI) |
| scan shift, all three levels | every chain | 9 chains, 13,584 flops, no mismatch; the 56 spare flip-flops stay out of the chains, tied (`make scan-shift`, `make scan-shift-eco`, `make scan-shift-170`) | r31 |
| static IR drop | 3% per rail | 0.090% on the base, 0.093% on the 140 MHz revision and 0.095% on `og2deq_170` (ideal supplies over the TopMetal1 pins) | r31 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 on all three levels (and 0 markers from the kit's antenna deck made stricter, run r08) | r31 |
| the kit's whole DRC deck, extra rules included | none | 0 markers of 862 rules and 0 errors of the extra rules on the release 1.6 base GDS (`make full-deck`, 10,638 s), whose DEF the 140 MHz revision shares byte for byte; 0 markers and 0 errors of the extra rules on release 1.5's `og2deq_170` GDS (`make full-deck-170`, run r29); release 1.6's `og2deq_170` GDS, with 18 more cells, was not run through it | r29, r31 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r31 |
| gate simulation | every run | 24 of 24, all three levels | r31 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; both planted faults of release 1.2 caught | r31 |
| ECO instances added, resized or moved, against release 1.1 | 4% | 929 of 83,369 (1.11%) at 135 and 140 MHz (`make eco-budget-function`, `make eco-budget`, round logs); `og2deq_170` is not an ECO | r31 |
| spare cells | the plan's 56 clusters, reach 277 um | 896 in 56 clusters on each level; reach 263.6 um (base), 251.3 um (`og2deq_170`, `make spare-count-170`) | r19, r24 (count r31) |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um), the same on every level | r10, r31 |

## Release 1.6

This is release 1.6 of the block. It mends two faults of the intake's drain
with nothing real inside (interface, Drain). Such a drain now sets `drained`
wherever its padding rotation falls in a window, where the window count had
wrapped from 0 to 15 and `drained` never came. A read that starts while such
a drain finishes and breaks off now leaves nothing behind, so the next drain
completes at once instead of padding. A drain with real decisions inside
behaves as in release 1.5. Nothing else in the function changes, and `ID`
still reads 0x4F32_0302.

- RTL: in the intake (`rtl/og2deq_intake.v`), the window count stays at 0,
  and `real_seen` clears only when a drain completes, so a read that starts
  while a drain finishes keeps it as it was. The reference model records at
  a drain's last padding rotation whether anything real was inside.
- Tests: the drain bench (`tests/unit/top/og2deq_drain_tb.sv`) adds three
  cases, which fail 8 checks at 3 and at 4 lanes on release 1.5's RTL; two
  model tests fail on the old model.
- Layouts: an empty drain round (`flow/eco_drain_empty.tcl`) adds 18 cells
  after the drain round, on the base and on `og2deq_170`, and the 140 MHz
  round on the new base repairs nothing: 929 of release 1.1's 83,369
  instances touched (1.11%). Every round script in `flow/` runs in the build.
- Documents: `in_flight` after a drain that a read ended (interface,
  Register port), the decisions that stay inside (integration notes,
  Drain), the RTL change and the round (specification, RTL freeze and ECO
  revisions).

| Level | `clk_rd` | Verdict with the release bars (`signoff run --release`, run r31, commit 2c3035b) |
|---|---|---|
| `og2deq` | 7.407 ns | SIGNOFF PASS, 31 passed (lock, rebuilt, levels N/A), frozen 7 of 7 with the spare exception, record 21 of 21 |
| `og2deq_eco140` | 7.142 ns | SIGNOFF PASS, 31 passed (lock, rebuilt, levels N/A), frozen 7 of 7 with the spare exception, record 21 of 21 |
| `og2deq_170` | 5.882 ns | SIGNOFF PASS, 30 passed (lock, frozen, rebuilt, levels N/A), record 21 of 21 |

All three levels are signed off with the release bars, and nothing stands in
`signoff/pending`. The verdicts come from run r31
(`runs/r31_release_1_6.rst`): a clean clone of commit 2c3035b, with an empty
build folder and an empty `HOME`, rebuilt the three layouts (DEF files byte
for byte those of the work tree) and ran `make signoff
SIGNOFF_FLAGS=--release` for the base and the 140 MHz revision, and a second
clean clone of the same commit ran it for `og2deq_170` once the 140 MHz
revision's sign-off command had ended, so one sign-off command ran at a
time. The commits after it change
documents and run records only. Run r30, at commit 1e6a2b8, failed on the
base, since the empty drain round had named eight cells after the nets they
drive, which no netlist can hold (`runs/r30_release_1_6_first.rst`).
`runs/signoff.csv` still holds run r24's figures: release 1.6's lie within
2% of them (record 21 of 21 on every level) and were not recorded
again. Release 1.5 is built from commit 0dd350b, release 1.4 from 238bb7c,
release 1.3 from 42f6632, release 1.2 from d425525 and release 1.1 from
c078f7e.

## Closed and open

Closed: the specification (with its floorplan, clocking with the SRAM
read-port plan of the 170 MHz grade, parasitic corners and ECO revisions
chapters, the RTL changes after the freeze, the functional round, the
spare-cell plan and the 170 MHz speed grade) and interface, the integration
notes for the three levels with their spare-cell section, the reference model
with its cases and studies, the RTL of every unit (frozen, with the
release 1.2 change and the drain mends of releases 1.5 and 1.6 after the
freeze), the
top-level bench (12 runs, also from random start states) with coverage and mutants in CI and the two planted
faults of release 1.2 in `make signoff`, the unit tests in `make unit` and
CI with the drain bench at 3 and 4 lanes, the four-state check and the root-gate check, sizing (3 lanes kept),
floorplan, scan, power grid, placement, clock tree, routing, GDS and the
views of the three levels, the functional, spare and both drain rounds with
their round logs, touched lists and spare list, the 140 MHz timing round with its round
log and equivalence proof, `og2deq_170` from synthesis to GDS with its spare
round, SRAM port table and equivalence proof, and release 1.4's layout of it
with both drain rounds, the sign-off of all three levels of release 1.6 with
their release bars (run r31), the kit's whole DRC deck on the release 1.6 base GDS (run r31) and on
release 1.5's `og2deq_170` GDS (run r29), the clock, scan-shift,
idle-power, ECO-budget and spare-count scripts, CI's per-step times before
and after (verification plan, CI), and all 19 review findings
(`doc/design_review.rst`).

Open: nothing, and nothing stands in `signoff/pending`.

The runs are in `runs/`.

Known weaknesses:

- Four mutants survive the sign-off command's port-only bench. Two hold a root
  clock gate open, and the root-gate check catches both in every run. The
  other two lose the reset of a flip-flop whose source the reset clears, and
  that they change no port rests on reading the RTL, with no proof (see the
  verification plan, Mutants).
- The command's rtl check leaves some compare points to 64 random runs of
  20,000 cycles: 103 of 44,499 on each level in run r31, 106 on each
  level in run r29, 105 for `og2deq_170` in run r24, 106 in runs r17 and r20, 103 in runs r10 to r14, and 410 in a check of commit fd4758b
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
  (specification, 170 MHz speed grade). The margin did not survive a new
  netlist: the whole flow from release 1.5's RTL missed hold by 0.025 ns
  (run r27), so the level is release 1.4's netlist with the 23 cells of the
  two drain rounds, and a later change to it needs a round of its own too.
- `ID` reads 0x4F32_0302 in releases 1.2 to 1.6, so firmware cannot tell a
  part with the drain faults (release 1.4 and earlier, or 1.5) from a mended
  one (integration notes, Drain).
- The drain bench reads `STATUS` about every 25 cycles, so a `drained` that
  rose less than one read before the last decision would pass, and it does
  not see the padding rotation that the second drain of its case 2 inserts.
  With random initial values at four lanes, four of eight seeds of it stopped
  at the soft-symbol store's port B assertion, which the reset does not gate;
  the unit tests run without random initial values (run r27).
- The drain bench's cases of drains with nothing real inside count padding
  rotations at the intake's rotation output, which no port shows, play one
  gap of 7 cycles between the padding rotation and the new read, and allow
  `drained` 360 cycles from the break, a bound that the interface document
  gives only after a real decision.
- The reference model does not time the block's finishing of a drain: a read
  that starts 300 to 799 cycles after the last padding rotation of a drain
  with real decisions inside is a model error, so no case plays it.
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
- The kit's whole DRC deck, extra rules included, was not run on release
  1.6's `og2deq_170` GDS, whose 18 new cells only the sign-off command's DRC
  checked.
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
| `make ci` | the test command: the sign-off command's bench, coverage and mutant checks, and beside them model checks, the four-state runs, the root-gate check and its self-test, synthesis, floorplan, placement, equivalence, early sign-off, the floorplan check and the unit tests, all on this release's RTL; ends with `N passed, N failed` |
| `make root-gates`, `make root-gates-selftest` | every bench run with the root-gate watch bound into the RTL, and the check's own test on a short bound and mutants 9 and 99 |
| `make synth`, `make floorplan`, `make place` | the flow stages on this release's RTL, each redone only when the content of its inputs changes |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make release-1.1` | the release 1.1 layout from the RTL of commit c078f7e, through every stage to GDS under `build/release_1_1/`, checked byte for byte against runs r10 and r14 |
| `make function`, `make release-1.2` | the functional round on that layout, finished in `build/release_1_2/final/` and checked byte for byte against runs r16 and r17 |
| `make spare`, `make release-1.3` | the spare round on the release 1.2 base, finished in `build/release_1_3/final/` and checked byte for byte against runs r20 and r24 |
| `make drain`, `make drain-empty`, `make final` | the drain round on the release 1.3 base, the empty drain round on that, and the base revision's views in `build/final/` |
| `make eco` | the 140 MHz timing round on the base and its views |
| `make og2deq-170` | the 170 MHz grade from release 1.4's RTL (commit 238bb7c) at 5.882 ns with the SRAM read-port clock plan and its spare round, finished in `build/og2deq_170/release_1_4/` and checked byte for byte against run r24, then both drain rounds and its views in `build/og2deq_170/final/` |
| `make equivalence-function`, `make equivalence-release-1.1` | the base netlist against this release's RTL, and against the release 1.1 RTL, which must fail at the changed registers |
| `make views` | collects every view of the three levels into `build/views/og2deq/`, `build/views/og2deq_eco140/` and `build/views/og2deq_170/` |
| `make round-log` | writes the round logs of the functional, spare, both drain and 140 MHz rounds to `runs/function_rounds.csv`, `runs/spare_rounds.csv`, `runs/drain_rounds.csv`, `runs/drain_empty_rounds.csv` and `runs/eco140_rounds.csv`, the functional rounds' touched lists to `runs/function_touched.txt`, `runs/drain_touched.txt` and `runs/drain_empty_touched.txt`, and the spare list and reach to `runs/spare_cells.csv` and `runs/spare_reach.csv` (`runs/eco170_rounds.csv` is release 1.3's) |
| `make round-log-170`, `make sram-ports-log-170` | the spare round, spare list and reach of `og2deq_170` (`runs/og2deq_170_spare_*.csv`), its drain rounds (`runs/og2deq_170_drain_rounds.csv`, `runs/og2deq_170_drain_empty_rounds.csv`), and its SRAM port table from the sign-off run's parasitics (`runs/og2deq_170_sram_ports.csv`) |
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
commit c078f7e (for the release 1.1 layout, and commit 238bb7c for
`og2deq_170`), OpenROAD, KLayout, Verilator,
Yosys, Python 3 with NumPy, `patch`, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and how each step calls them are in
`tools/` (see `tools/README.rst`).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, schedule, memories,
  clocking, floorplan and power grid, budgets, parasitic corners, sizes, the
  RTL freeze with the changes after it, the ECO revisions with the
  functional, spare and both drain rounds, and the 170 MHz speed grade.
- `doc/integration.rst`: integration notes for the SoC team.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, bench runs and mutants.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table, a record of each run that decided something, the
  round logs of the functional, spare, drain and timing rounds, the
  functional rounds' touched lists and the spare list (written by
  `make round-log`), the spare and drain rounds and SRAM port table of
  `og2deq_170`, and `runs/signoff.csv`,
  which the sign-off command's `--record` writes.
