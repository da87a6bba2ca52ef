# Ogbomosho-2DEQ

Ogbomosho-2DEQ (`og2deq`) is the detector partition of an eight-beam archival
optical read channel on IHP SG13G2. It equalizes the beam-interleaved samples
of timing recovery in two dimensions toward a PR(1,2,2,1) target, detects
each track in three passes of a windowed 8-state max-log BCJR with
neighbor-track interference cancellation, and hands hard bits with 6-bit LLRs
to the RLL and ECC decoder in input order, one symbol per `clk_rd` cycle. It
holds twelve two-port 256 x 32 SRAMs.

![routed og2deq](doc/layout_routed.png)

The picture is the routed release 1.7 base (drawn by `make picture-routed`,
supply grid left out): the SRAMs stand in two columns of six rows, each pair
of rows facing one lane's channel, with the equalizer and register port on
the west side and the output unit on the east. `doc/layout_spares.png`
(`make picture-spares`) shows the same base with its 56 spare-cell clusters
marked, `doc/layout_170.png` (`make picture-170`) the routed 170 MHz grade
`og2deq_170`, and the trial placement of run r02 is in `doc/layout_placed.png`
(`make picture`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_rd`, 135 MHz revision | 7.407 ns | setup slack +1.379 ns, every corner and mode | r32 |
| `clk_rd`, 140 MHz revision | 7.142 ns | setup slack +1.114 ns, hold +0.018 ns, every corner and mode | r32 |
| `clk_rd`, 170 MHz grade `og2deq_170` | 5.882 ns | setup slack +0.005 ns, hold +0.058 ns, every corner and mode | r32 |
| `clk_cfg` | 20 ns | met | r32 |
| hold, every corner and mode | 0 ns | +0.018 ns on the 135 and 140 MHz levels and +0.058 ns on `og2deq_170` (fast corner; +0.107 ns slow on the base and the 140 MHz revision) | r32 |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass on all three levels | r32 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.139 ns / 0.381 ns (`make clock-report`) | r32 |
| the same, 140 MHz revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.139 ns / 0.381 ns (`make clock-report-eco`) | r32 |
| the same, `og2deq_170` at 5.882 ns, SRAM clock pins included | 3.0 ns / 0.6 ns | 2.028 ns / 0.558 ns (`make clock-report-170`) | r32 |
| SRAM ports of `og2deq_170` | read, write and hold met | read slack +0.005 ns or more on the 14 read ports, input setup 1.273 ns or more and fast-corner input hold +0.058 ns or more on all 24 (`make sram-ports-170`, `runs/og2deq_170_sram_ports.csv`) | r32 |
| utilization at the floorplan | 53% | 52.96% (53.0% in the floorplan log of r10) | r02, r10 |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, r10 |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5, all three levels | r32 |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,503 logic cells (69,481 with buffers and ties); `og2deq_170`, release 1.4's RTL synthesized at 5.882 ns: 66,350 (69,935), and the 23 cells of the two drain rounds | r24, r32 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r32 |
| idle power against full load | 15% | 4.2% (6.37 of 150.4 mW standard-cell power) (`make idle-power`) | r32 |
| the same, 140 MHz revision at 7.142 ns | 15% | 4.2% (6.55 of 155.9 mW standard-cell power) (`make idle-power-eco`) | r32 |
| the same, `og2deq_170` at 5.882 ns | 15% | 4.0% (7.56 of 189.3 mW standard-cell power) (`make idle-power-170`) | r32 |
| root gates at rest | each enable low within its bound | 12 of 12 bench runs, longest falls 43, 165, 165 and 118 cycles against 64, 300, 300 and 160 (`make root-gates`) | r10 (CI) |
| scan shift, all three levels | every chain | 9 chains, 13,584 flops, no mismatch; the 56 spare flip-flops stay out of the chains, tied (`make scan-shift`, `make scan-shift-eco`, `make scan-shift-170`) | r32 |
| static IR drop | 3% per rail | 0.104% on the base, 0.108% on the 140 MHz revision and 0.101% on `og2deq_170` (ideal supplies over the TopMetal1 pins) | r32 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 on all three levels (and 0 markers from the kit's antenna deck made stricter, run r08) | r32 |
| the kit's main and maximal decks along every SRAM edge, the SRAMs' own layout included | none | 0 markers on all three levels (`make macro-edges`, `make macro-edges-eco`, `make macro-edges-170`); release 1.6's base GDS had 4,136 `M2.b` and 16 `NW.b` | r32 |
| the kit's whole DRC deck, extra rules included, SRAMs as black boxes | none | 0 markers of 862 rules and 0 errors of the extra rules on the release 1.7 base GDS (`make full-deck`, 7,417 s), whose DEF the 140 MHz revision shares byte for byte; 0 markers and 0 errors of the extra rules on release 1.7's `og2deq_170` GDS (`make full-deck-170`, 8,230 s) | r32 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r32 |
| gate simulation | every run | 24 of 24, all three levels | r32 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; both planted faults of release 1.2 caught | r32 |
| ECO instances added, resized or moved, against release 1.1 | 4% | 929 of 83,553 (1.11%) at 135 and 140 MHz (`make eco-budget-function`, `make eco-budget`, round logs); `og2deq_170` is not an ECO | r32 |
| spare cells | the plan's 56 clusters, reach 277 um | 896 in 56 clusters on each level; reach 244.5 um (base), 250.8 um (`og2deq_170`, `make spare-count-170`) | r32 |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um), the same on every level | r10, r32 |

## Release 1.7

This is release 1.7 of the block. Its RTL and function are release 1.6's, and
`ID` still reads 0x4F32_0302. Its SRAM rows 2 and 3, and 4 and 5, stand 2 um
apart at their back edges, where the macros' own N-well and Metal4 reach the
edge, so the kit's `NW.b` and `M2.b` hold between them on every level. The
sign-off command takes the kit's SRAMs as black boxes and does not judge
these shapes, so a check of the project's own runs the kit's decks along
every SRAM edge.

- Floorplan: the paired rows stand 2 um apart (`sram_back_gap` in
  `flow/settings.tcl`), which holds `NW.b1` (1.80 um of P-well between
  N-wells of different nets), and the channels are about 1.3 um lower
  (specification, Floorplan). Every level is placed, clocked and routed
  again, and release 1.1's layout, the release 1.2 and 1.3 bases and
  release 1.4's `og2deq_170` have new byte-for-byte references (run r32).
- Checks: `scripts/macro_edge_drc.py` (`make macro-edges`,
  `make macro-edges-eco`, `make macro-edges-170`, all in `make signoff`)
  runs the kit's main and maximal decks on a band along every SRAM edge, cut
  out of the GDS flat with the SRAMs' own layout. It fails on release 1.6's
  base GDS, whose rows touched, with 4,136 `M2.b` and 16 `NW.b` markers, and
  passes on all three levels of release 1.7. Its self-test (`make macro-edges-selftest`) fails two SRAMs
  back to back and passes them 2 um apart. The floorplan check asks for the
  gap.
- Rounds: the functional, spare, drain, empty drain and 140 MHz rounds run
  unchanged on the new release 1.1 layout, and touch 929 of its 83,553
  instances (1.11%); the 140 MHz round again has nothing to repair.

| Level | `clk_rd` | Verdict with the release bars (`signoff run --release`, run r32, commit 1437cf7) |
|---|---|---|
| `og2deq` | 7.407 ns | SIGNOFF PASS, 31 passed (lock, rebuilt, levels N/A), frozen 7 of 7 with the spare exception, record 21 of 21 |
| `og2deq_eco140` | 7.142 ns | SIGNOFF PASS, 31 passed (lock, rebuilt, levels N/A), frozen 7 of 7 with the spare exception, record 21 of 21 |
| `og2deq_170` | 5.882 ns | SIGNOFF PASS, 30 passed (lock, frozen, rebuilt, levels N/A), record 21 of 21 |

All three levels are signed off with the release bars, and nothing stands in
`signoff/pending`. The verdicts come from run r32
(`runs/r32_release_1_7.rst`): a clean clone of commit 1437cf7, with an empty
build folder and an empty `HOME`, rebuilt the three layouts (DEF files byte
for byte those of the work tree) and ran `make signoff
SIGNOFF_FLAGS=--release` for the three levels one after the other, so one
sign-off command ran at a time. The commits after it change generated run
files, documents and run records only. `runs/signoff.csv` still holds run
r24's figures: release 1.7's lie within 2% of them (record 21 of 21 on
every level) and were not recorded again. Release 1.6 is built from commit
2c3035b, release 1.5 from 0dd350b, release 1.4 from 238bb7c, release 1.3
from 42f6632, release 1.2 from d425525 and release 1.1 from c078f7e.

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
with both drain rounds, the floorplan of release 1.7 with 2 um between the
back edges of the paired SRAM rows, the sign-off of all three levels of
release 1.7 with their release bars (run r32), the kit's whole DRC deck on the release 1.7 base and `og2deq_170` GDS (run r32), the
macro-edge check on all three levels, the clock, scan-shift,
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
  20,000 cycles: 105 of 44,499 on each level in run r32, 103 in run r31, 106 on each
  level in run r29, 105 for `og2deq_170` in run r24, 106 in runs r17 and r20, 103 in runs r10 to r14, and 410 in a check of commit fd4758b
  on another machine. The count depends on the time each proof gets and
  varies from run to run. `make equivalence`, `make equivalence-function`,
  `make equivalence-eco` and `make equivalence-170` prove the netlists equal
  to the RTL in full.
- The two planted faults of release 1.2 run in `make signoff` and in the
  release bars, not in CI, so a bench change that lets one of them pass shows
  only there (verification plan, CI). The unit tests call Verilator
  themselves rather than the flow's simulator.
- `og2deq_170` meets 5.882 ns with only +0.005 ns of setup slack, on lane
  2's forward-metric a read port (+0.025 ns on release 1.6's floorplan), and
  uses 0.558 ns of the 0.6 ns skew, so its margin is very small
  (specification, 170 MHz speed grade); the paths behind the SRAM reads
  were not listed in run r32. The margin did not survive a new netlist
  before either: the whole flow from release 1.5's RTL missed hold by 0.025 ns
  (run r27), so the level is release 1.4's netlist with the 23 cells of the
  two drain rounds, and a later change to it needs a round of its own too.
- `ID` reads 0x4F32_0302 in releases 1.2 to 1.7, so firmware cannot tell a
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
- The spare clusters reach every logic cell within 244.5 um (250.8 um in
  `og2deq_170`); a fix that needs
  more than the cells of one or two clusters, or a spare flip-flop on a scan
  chain, changes more than metal or changes the clock tree (integration
  notes, Spare cells).
- The frozen checks of the base and 140 MHz revisions except the cells named
  `spare_*`, since the command counts each tied spare flip-flop as an added
  clock sink.
- The sign-off command's DRC takes the kit's SRAMs as black boxes, and it
  passed release 1.6, whose touching SRAM rows broke `M2.b` and `NW.b`
  between the macros' own shapes. `make macro-edges` stands in for it along
  the SRAM edges: it judges 4.5 um either side of each edge, since a marker
  that touches its band's cut lines is left out, and the SRAMs' insides
  further from an edge are the kit's layout, which no check of the project
  reads.
- The metal density rules were not run, since the block carries no metal
  fill.
- IR drop was judged with ideal supplies over the TopMetal1 pins, not at the
  SoC's TopMetal2 crossings.
- The Metal5 straps run only over the SRAMs, with TopMetal1 across the core.
- The SRAM wrappers' read registers and the register port's holding registers
  have no reset by design.
- Hold slack at the fast corner is only +0.018 ns on the base and the
  140 MHz revision (+0.041 ns in release 1.6), at lane 3's forward-metric b
  SRAM address, and +0.058 ns in `og2deq_170`.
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
| `make release-1.1` | the release 1.1 layout from the RTL of commit c078f7e, through every stage to GDS under `build/release_1_1/`, checked byte for byte against run r32 |
| `make function`, `make release-1.2` | the functional round on that layout, finished in `build/release_1_2/final/` and checked byte for byte against run r32 |
| `make spare`, `make release-1.3` | the spare round on the release 1.2 base, finished in `build/release_1_3/final/` and checked byte for byte against run r32 |
| `make drain`, `make drain-empty`, `make final` | the drain round on the release 1.3 base, the empty drain round on that, and the base revision's views in `build/final/` |
| `make eco` | the 140 MHz timing round on the base and its views |
| `make og2deq-170` | the 170 MHz grade from release 1.4's RTL (commit 238bb7c) at 5.882 ns with the SRAM read-port clock plan and its spare round, finished in `build/og2deq_170/release_1_4/` and checked byte for byte against run r32, then both drain rounds and its views in `build/og2deq_170/final/` |
| `make equivalence-function`, `make equivalence-release-1.1` | the base netlist against this release's RTL, and against the release 1.1 RTL, which must fail at the changed registers |
| `make views` | collects every view of the three levels into `build/views/og2deq/`, `build/views/og2deq_eco140/` and `build/views/og2deq_170/` |
| `make round-log` | writes the round logs of the functional, spare, both drain and 140 MHz rounds to `runs/function_rounds.csv`, `runs/spare_rounds.csv`, `runs/drain_rounds.csv`, `runs/drain_empty_rounds.csv` and `runs/eco140_rounds.csv`, the functional rounds' touched lists to `runs/function_touched.txt`, `runs/drain_touched.txt` and `runs/drain_empty_touched.txt`, and the spare list and reach to `runs/spare_cells.csv` and `runs/spare_reach.csv` (`runs/eco170_rounds.csv` is release 1.3's) |
| `make round-log-170`, `make sram-ports-log-170` | the spare round, spare list and reach of `og2deq_170` (`runs/og2deq_170_spare_*.csv`), its drain rounds (`runs/og2deq_170_drain_rounds.csv`, `runs/og2deq_170_drain_empty_rounds.csv`), and its SRAM port table from the sign-off run's parasitics (`runs/og2deq_170_sram_ports.csv`) |
| `make unit` | every unit test under `tests/unit` |
| `make signoff` | the unit tests, the sign-off command on the three levels and the project's own scripts on each (clock report, scan shift, idle power, macro edges and equivalence, and the macro-edge check's self-test; the ECO budget against release 1.1 for the two ECO levels; the spare count and SRAM port table for `og2deq_170`); `SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS` and `L170_SIGNOFF_FLAGS` pass `--record` or `--release`, `SIGNOFF_JOBS` sets the command's jobs, and `SIGNOFF_REVISIONS` picks levels among `base eco140 170` |
| `make full-deck`, `make full-deck-eco140`, `make full-deck-170` | the kit's whole DRC deck, extra rules included, on one core, on the GDS of one level (`signoff/og2deq_full_deck.toml`) |
| `make macro-edges`, `make macro-edges-eco`, `make macro-edges-170`, `make macro-edges-selftest` | the kit's main and maximal decks on a band along every SRAM edge of one level's GDS, flat with the SRAMs' own layout (`scripts/macro_edge_drc.py`), and the check's own test on two SRAMs back to back and 2 um apart |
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
