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
marked, and the trial placement of run r02 is in `doc/layout_placed.png`
(`make picture`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_rd`, 135 MHz revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r20 |
| `clk_rd`, 140 MHz revision | 7.142 ns | setup slack +1.118 ns, hold +0.041 ns, every corner and mode | r20 |
| `clk_rd`, 170 MHz revision | 5.882 ns | **not met**: setup slack -0.111 ns at the slow corner on 213 SRAM read registers (214 in r17), every other path, corner and mode met; the shortest period met is 5.993 ns (166.9 MHz, r12, same read paths) | r20, r12 |
| `clk_cfg` | 20 ns | met | r20 |
| hold, every corner and mode | 0 ns | +0.041 ns (fast corner; +0.155 ns slow) | r20 (slow figure r08) |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass | r20 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r20 |
| the same, 140 MHz revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report-eco`) | r20 |
| the same, 170 MHz revision at 5.882 ns | 3.0 ns / 0.6 ns | 2.205 ns / 0.425 ns (`make clock-report-eco170`) | r20 |
| utilization at the floorplan | 53% | 52.96% (53.0% in the floorplan log of r10) | r02, r10 |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, r10 |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5 | r20 |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,547 logic cells (69,409 with buffers and ties) | r10 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r20 |
| idle power against full load | 15% | 4.4% (6.56 of 148.8 mW standard-cell power) (`make idle-power`) | r20 |
| the same, 140 MHz revision at 7.142 ns | 15% | 4.4% (6.76 of 154.3 mW standard-cell power) (`make idle-power-eco`) | r20 |
| the same, 170 MHz revision at 5.882 ns | 15% | 4.2% (7.90 of 187.8 mW standard-cell power) (`make idle-power-eco170`) | r20 |
| root gates at rest | each enable low within its bound | 12 of 12 bench runs, longest falls 43, 165, 165 and 118 cycles against 64, 300, 300 and 160 (`make root-gates`) | r10 (CI) |
| scan shift, all three revisions | every chain | 9 chains, 13,584 flops, no mismatch; the 56 spare flip-flops stay out of the chains, tied (`make scan-shift`, `make scan-shift-eco`, `make scan-shift-eco170`) | r21 |
| static IR drop | 3% per rail | 0.09% (0.115% for the 170 MHz revision at 5.882 ns) (ideal supplies over the TopMetal1 pins) | r20 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 on all three revisions (and 0 markers from the kit's antenna deck made stricter, run r08) | r20 |
| the kit's whole DRC deck, extra rules included | none | 0 markers of 862 rules and 0 errors of the extra rules on each of the three release 1.3 GDS (`make full-deck`, `make full-deck-eco140`, `make full-deck-eco170`) | r22 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r20 |
| gate simulation | every run | 24 of 24, all three revisions | r20 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; both planted faults of release 1.2 caught | r20 |
| ECO instances added, resized or moved, against release 1.1 | 4% | 906 of 83,369 (1.09%) at 135 and 140 MHz; 2,898 (3.48%) at 170 MHz (`make eco-budget-function`, `make eco-budget`, `make eco-budget-eco170`, round logs) | r19, r20 |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um) | r10 |

## Release 1.3

This is release 1.3 of the block. It changes neither the function nor the
RTL (`ID` stays 0x4F32_0302), and adds spare cells to the routed base of all
three revisions, so that a functional fix found after the SoC's base layers
are out needs new metal only.

- The spare round, `flow/eco_spare.tcl`, starts from the routed release 1.2
  base, which `make release-1.2` rebuilds (release 1.1 from commit c078f7e,
  then the functional round) and checks byte for byte against runs r16 and
  r17. It adds 56 clusters of 16 instances (896, 1.07% of release 1.1's
  83,369) on fill sites alone: one scan flip-flop with reset, a `mux2`, an
  `xor2`, a `nor4`, an `a21oi`, an `o21ai`, a `nand2`, a `nor2`, inverters and
  buffers of drive 2 and 4, and three `tielo` and one `tiehi` that hold every
  input. No start cell moved, only the 224 tie nets were routed, and slack
  stayed +1.319 ns setup and +0.029 ns hold (run r19). No logic cell lies
  more than 263.6 um from a cluster, within the plan's reach of 277 um
  (specification, ECO revisions, Spare cells; `runs/spare_cells.csv`,
  `runs/spare_reach.csv`, `runs/spare_rounds.csv`).
- The 140 and 170 MHz revisions are that base after their timing rounds with
  the unchanged `flow/eco.tcl`; the 170 MHz round touched 1,992 instances,
  2,898 (3.48%) with the functional and spare rounds against release 1.1.
- `make unit` runs every unit test under `tests/unit`, in CI beside the
  sign-off command's bench and inside `make signoff`.
- The base and 140 MHz configurations keep their frozen tables of release 1.2
  and except the cells named `spare_*`, because the clock-tree item counts
  each spare flip-flop as an added sink though its clock pin is tied low.

| Revision | `clk_rd` | Verdict (run r20, commit f518a1a) | Release bars (`signoff run --release`) |
|---|---|---|---|
| `og2deq` | 7.407 ns | SIGNOFF PASS, 30 checks passed (lock N/A in a clone) | SIGNOFF PASS, 31 passed, record 21 of 21 (r20) |
| `og2deq_eco140` | 7.142 ns | SIGNOFF PASS, 30 checks passed, frozen included | SIGNOFF PASS, 31 passed, record 21 of 21 (r20) |
| `og2deq_eco170` | 5.882 ns | SIGNOFF OPEN, 29 passed, open: setup at the slow corner on its SRAM read paths, the listed item | SIGNOFF FAIL, 30 passed, failed: slack alone, the listed setup item; record 21 of 21 (r20) |

The 135 and 140 MHz revisions are signed off. The 170 MHz revision is not:
setup at the slow corner misses by 0.111 ns at 213 endpoints (TNS -4.947
ns), all SRAM read registers, against -0.111 ns at 214 endpoints (TNS -4.938
ns) in run r17, so these paths did not get worse. The macro's read data comes
5.56 ns after its clock with the 5% derate and goes straight into the
wrapper's read register, so no cell lies on these paths, and the frozen clock
tree gives that register no later clock. The best period stays 5.993 ns
(166.9 MHz, run r12). The miss stands in `signoff/pending` with its cause.

The verdicts come from run r20 (`runs/r20_release_1_3.rst`): two clean
clones of commit f518a1a, each with an empty build folder and an empty
`HOME`, ran `make signoff` with `--record`, one for the base and 140 MHz
revisions and one for the 170 MHz revision, side by side. Release 1.1 and
the release 1.2 base came out byte for byte as before. The project's scan
shift script then failed on every revision, because the spare flip-flops are
in no chain; it now lets tied spares stay out of the chains (commit ab60e46)
and passed on all three in run r21. Once each revision's figures were recorded, `signoff run --release` ran in
the same clone: the base and 140 MHz revisions pass their release bars, and
the 170 MHz revision fails them on the listed setup item alone, as expected. The kit's whole DRC deck
on the three GDS is run r22. `runs/signoff.csv` holds the figures of run r20.
Release 1.2 is built from commit d425525 and release 1.1 from commit c078f7e.
The target table's figures name their runs, and the commits after f518a1a
change the scan shift script, the picture rules, documents, run records and
recorded figures only.

## Closed and open

Closed: the specification (with its floorplan, parasitic corners and ECO
revisions chapters, the RTL changes after the freeze, the functional round
and the spare-cell plan) and interface, the integration notes with their
spare-cell section, the reference model with its cases and studies, the RTL
of every unit (frozen, with the one release 1.2 change after the freeze), the
top-level bench (12 runs, also from random start states) with coverage,
mutants in CI and the two planted faults of release 1.2 in `make signoff`, the
unit tests in `make unit` and CI, the four-state check and the root-gate
check, sizing (3 lanes kept), floorplan, scan, power grid, placement, clock
tree, routing, GDS and the views of the three revisions, the functional and
spare rounds with their round logs, touched list and spare list, the sign-off
of the 135 and 140 MHz revisions with their recorded figures, the timing
rounds of both faster revisions with their round logs and equivalence proofs,
the clock, scan-shift, idle-power and ECO-budget scripts on all three
revisions, and all 16 review findings (`doc/design_review.rst`).

Open, in `signoff/pending`:

- setup of the 170 MHz revision at the slow corner on its SRAM read paths,
  which 5.882 ns cannot meet within the ECO rules.

Nothing else is open: each revision's release bars have a verdict (run
r20), and the kit's whole DRC deck ran on each of the three GDS (run r22).

The runs are in `runs/`.

Known weaknesses:

- Four mutants survive the sign-off command's port-only bench. Two hold a root
  clock gate open, and the root-gate check catches both in every run. The
  other two lose the reset of a flip-flop whose source the reset clears, and
  that they change no port rests on reading the RTL, with no proof (see the
  verification plan, Mutants).
- The command's rtl check leaves some compare points to 64 random runs of
  20,000 cycles: 106 of 44,499 in run r20 (106 in r17, 103 in runs r10
  to r14, and 410 in a check of commit fd4758b on another machine). The count
  depends on the time each proof gets and varies from run to run.
  `make equivalence`, `make equivalence-function`, `make equivalence-eco` and
  `make equivalence-eco170` prove the netlists equal to the RTL in full.
- The two planted faults of release 1.2 run in `make signoff` and in the
  release bars, not in CI, so a bench change that lets one of them pass shows
  only there (verification plan, CI). The unit tests call Verilator
  themselves rather than the flow's simulator.
- The spare clusters reach every logic cell within 263.6 um; a fix that needs
  more than the cells of one or two clusters, or a spare flip-flop on a scan
  chain, changes more than metal or changes the clock tree (integration
  notes, Spare cells).
- The frozen checks of the base and 140 MHz revisions except the cells named
  `spare_*`, since the command counts each tied spare flip-flop as an added
  clock sink.
- The metal density rules were not run, since the block carries no metal
  fill.
- IR drop was judged with ideal supplies over the TopMetal1 pins, not at the
  SoC's TopMetal2 crossings.
- The Metal5 straps run only over the SRAMs, with TopMetal1 across the core.
- The SRAM wrappers' read registers and the register port's holding registers
  have no reset by design.
- Hold slack at the fast corner is only +0.041 ns (+0.043 ns at 170 MHz).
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
| `make eco`, `make eco170` | the 140 and 170 MHz timing rounds on the base and their views |
| `make equivalence-function`, `make equivalence-release-1.1` | the base netlist against the release 1.2 RTL, and against the release 1.1 RTL, which must fail at the changed registers |
| `make views` | collects every view of the three revisions into `build/views/og2deq/`, `build/views/og2deq_eco140/` and `build/views/og2deq_eco170/` |
| `make round-log` | writes the round logs of the four rounds to `runs/function_rounds.csv`, `runs/spare_rounds.csv`, `runs/eco140_rounds.csv` and `runs/eco170_rounds.csv`, the functional round's touched list to `runs/function_touched.txt`, and the spare list and reach to `runs/spare_cells.csv` and `runs/spare_reach.csv` |
| `make unit` | every unit test under `tests/unit` |
| `make signoff` | the unit tests, the sign-off command on the three revisions and the project's own scripts on each (clock report, scan shift, idle power, ECO budget against release 1.1 and equivalence); `SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS` and `ECO170_SIGNOFF_FLAGS` pass `--record` or `--release`, `SIGNOFF_JOBS` sets the command's jobs, and `SIGNOFF_REVISIONS` picks revisions among `base eco140 eco170` |
| `make full-deck`, `make full-deck-eco140`, `make full-deck-eco170` | the kit's whole DRC deck, extra rules included, on one core, on the GDS of one revision (`signoff/og2deq_full_deck.toml`) |
| `make early` | early sign-off on the placed design |
| `make model` | regenerates the test cases from the reference model |
| `make picture`, `make picture-routed`, `make picture-spares` | draw `doc/layout_placed.png`, `doc/layout_routed.png` and `doc/layout_spares.png` |

`build/` may be a link to a cache folder. Run one `make` at a time in a
checkout, since the stages' content stamps are shared. CI runs `.ci/run`,
which installs its Debian packages and calls `make ci`.

## Tools

The project needs the installed `signoff` command (the project's sign-off,
configured in `signoff/og2deq.toml`, `signoff/og2deq_eco140.toml` and
`signoff/og2deq_eco170.toml` with the locked limits in
`signoff/og2deq.limits.toml`), git with the repository's history back to
commit c078f7e (for the release 1.1 layout), OpenROAD, KLayout, Verilator,
Yosys, Python 3 with NumPy, `patch`, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and how each step calls them are in
`tools/` (see `tools/README.rst`).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, schedule, memories,
  clocking, floorplan and power grid, budgets, parasitic corners, sizes, the
  RTL freeze with the changes after it, and the ECO revisions with the
  functional round and the spare cells.
- `doc/integration.rst`: integration notes for the SoC team.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, bench runs and mutants.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table, a record of each run that decided something, the
  round logs of the functional, spare and both timing rounds, the functional
  round's touched list and the spare list (written by `make round-log`), and
  `runs/signoff.csv`, which the sign-off command's `--record` writes.
