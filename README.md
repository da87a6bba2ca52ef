# Ogbomosho-2DEQ

Ogbomosho-2DEQ (`og2deq`) is the detector partition of an eight-beam archival
optical read channel on IHP SG13G2. It equalizes the beam-interleaved samples
of timing recovery in two dimensions toward a PR(1,2,2,1) target, detects
each track in three passes of a windowed 8-state max-log BCJR with
neighbor-track interference cancellation, and hands hard bits with 6-bit LLRs
to the RLL and ECC decoder in input order, one symbol per `clk_rd` cycle. It
holds twelve two-port 256 x 32 SRAMs.

![routed og2deq](doc/layout_routed.png)

The picture is the routed release 1.2 base of runs r16 and r17 (drawn by
`make picture-routed`, supply grid left out), which differs from release
1.1's only by ten cells: the SRAMs stand in two columns
of six rows, each pair of rows facing one lane's channel, with the equalizer
and register port on the west side and the output unit on the east. The
trial placement of run r02 is in `doc/layout_placed.png` (`make picture`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| `clk_rd`, 135 MHz revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r17 |
| `clk_rd`, 140 MHz revision | 7.142 ns | setup slack +1.118 ns, hold +0.042 ns, every corner and mode | r17 |
| `clk_rd`, 170 MHz revision | 5.882 ns | **not met**: setup slack -0.111 ns at the slow corner on 214 SRAM read registers, as in r12, every other path, corner and mode met; the shortest period met is 5.993 ns (166.9 MHz, r12, same read paths) | r17, r12 |
| `clk_cfg` | 20 ns | met | r17 |
| hold, every corner and mode | 0 ns | +0.042 ns (fast corner; +0.155 ns slow) | r17 (slow figure r08) |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass | r17 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r17 |
| the same, 140 MHz revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report-eco`) | r17 |
| the same, 170 MHz revision at 5.882 ns | 3.0 ns / 0.6 ns | 2.205 ns / 0.425 ns (`make clock-report-eco170`) | r17 |
| utilization at the floorplan | 53% | 52.96% (53.0% in the floorplan log of r10) | r02, r10 |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, r10 |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5 | r17 |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,547 logic cells (69,409 with buffers and ties) | r10 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r17 |
| idle power against full load | 15% | 4.4% (6.56 of 148.8 mW standard-cell power) (`make idle-power`) | r17 |
| the same, 140 MHz revision at 7.142 ns | 15% | 4.4% (6.76 of 154.3 mW standard-cell power) (`make idle-power-eco`) | r17 |
| the same, 170 MHz revision at 5.882 ns | 15% | 4.2% (7.90 of 187.8 mW standard-cell power) (`make idle-power-eco170`) | r17 |
| root gates at rest | each enable low within its bound | 12 of 12 bench runs, longest falls 43, 165, 165 and 118 cycles against 64, 300, 300 and 160 (`make root-gates`) | r10 (CI) |
| scan shift, all three revisions | every chain | 9 chains, 13,584 flops, no mismatch (`make scan-shift`, `make scan-shift-eco`, `make scan-shift-eco170`) | r17 |
| static IR drop | 3% per rail | 0.09% (0.115% for the 170 MHz revision at 5.882 ns; ideal supplies over the TopMetal1 pins) | r17 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 on all three revisions (and 0 markers from the kit's antenna deck made stricter, run r08) | r17 |
| the kit's whole DRC deck, extra rules included | none | 0 markers of 862 rules on the release 1.2 base GDS (`make full-deck`); on release 1.1's 135 and 170 MHz GDS in r13 | r18, r13 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r17 |
| gate simulation | every run | 24 of 24, all three revisions | r17 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; both planted faults of release 1.2 caught | r17 |
| ECO instances added, resized or moved, against release 1.1 | 4% | 10 of 83,369 at 135 and 140 MHz; 2,000 of 83,369 (2.40%) at 170 MHz (`make eco-budget-function`, `make eco-budget`, `make eco-budget-eco170`, round logs) | r17 |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um) | r10 |

## Release 1.2

This is release 1.2 of the block. It makes one late functional change on the
routed, signed-off layouts, as a block team makes one before the SoC's
tapeout. A review of the decision interface found that `dec_llr` saturated at
-32 and +31, so the most confident 0 had a magnitude that the decoder's 5-bit
sign-magnitude soft input cannot hold. `dec_llr` now saturates at -31 and +31,
clipped where the final lane's LLR enters the reorder buffer, and `ID[7:0]`
(revision) is 2. Every other output is unchanged (run r15 compares the old and
the new model on every case).

Release 1.1 is rebuilt from its own RTL, taken from commit c078f7e in the
history (`make release-1.1`, which fails on a checkout without that commit and
unless the DEF is byte for byte that of runs r10 and r14). A functional round,
`flow/eco_function.tcl`, adds ten cells to that routed database without
moving or removing a start cell, routes only their nets, and gives the
release 1.2 base, `og2deq` at 135 MHz. Its netlist is proved equal to the new
RTL, and the same proof against the release 1.1 RTL fails at exactly the
changed registers, `cfg_rdata[0]`, `cfg_rdata[1]` and the final lane's
reorder-buffer write data bits 0, 8, 16 and 24 (run r16). Both timing rounds
then run again on the new base with the unchanged `flow/eco.tcl`. The block
carries no spare cells, so this change needs new base layers if the SoC's are
out.

`make signoff` rebuilds release 1.1, the functional round and both timing
rounds from the committed files and judges the three revisions, and
`make views` collects their views into `build/views/og2deq/`,
`build/views/og2deq_eco140/` and `build/views/og2deq_eco170/`.

| Revision | `clk_rd` | Verdict (run r17, commit 075c94c) | Release bars |
|---|---|---|---|
| `og2deq` | 7.407 ns | SIGNOFF PASS, 30 checks passed (lock N/A in a clone) | `signoff run --release`: SIGNOFF PASS, 31 passed, record 21 of 21 (r17) |
| `og2deq_eco140` | 7.142 ns | SIGNOFF PASS, 30 checks passed, frozen included | started in the same clone, not finished when this release was written, so no verdict |
| `og2deq_eco170` | 5.882 ns | 28 checks passed, open: setup at the slow corner; the faults check failed when the disk filled and passed when run again alone (r17) | not run to a verdict (killed for lack of memory); fails on the setup item alone in r14 |

The 135 and 140 MHz revisions are signed off. For the 140 MHz revision's
frozen check, the sign-off command refuses to compare a layout that is byte
for byte its start ("frozen.start is the final layout itself"), and it cannot
read the router's database, whose schema revision 0.139 is newer than the
0.129 that it reads. In release 1.1 the 140 MHz round changed nothing, so
with either start the check stood open. In release 1.2 its start is the
release 1.1 DEF, which differs from the final layout by the functional
round's ten cells, so the check runs and passes, and its pending row is gone.
The 140 MHz revision's release run had not finished when this release was
written.

The 170 MHz revision is not signed off. Its round touched 1,990 instances,
2,000 (2.40%, limit 4%) counted against release 1.1 with the functional
round's ten, its netlist is proved equal to the RTL, and its frozen check
passes. Every check but one passes at 5.882 ns: setup at the slow corner
misses by 0.111 ns at 214 endpoints (TNS -4.94 ns), all of them SRAM read
registers, the same as in run r12 (-0.111 ns at 214, TNS -4.95 ns), so these
paths did not get worse. The macro's read data comes 5.56 ns after its clock
with the 5% derate and goes straight into the wrapper's read register, so no
cell lies on these paths, and the frozen clock tree gives that register no
later clock. The clip of release 1.2 sits on the reorder buffer's write side
to stay off them. The best period stays 5.993 ns (166.9 MHz, run r12), since
the paths that set it are unchanged. The miss stands in `signoff/pending`
with its cause, and the specification gives the derivation (ECO revisions).

The verdicts come from run r17 (`runs/r17_release_1_2.rst`): a clean clone of
commit 075c94c with an empty build folder and an empty `HOME` ran
`make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`, with the
170 MHz part run as its own target beside it, as the record says. Release 1.1
came out byte for byte as in runs r10 and r14, and every own script passed on
each revision. `runs/signoff.csv` holds the figures of that run. The kit's
whole DRC deck on the release 1.2 base GDS is run r18. Release 1.1 is built
from commit c078f7e. The target table's figures name their runs, and the
commits after 075c94c change documents, run records and recorded figures
only.


## Closed and open

Closed: the specification (with its floorplan, parasitic corners and ECO
revisions chapters, the RTL changes after the freeze and the functional
round) and interface, the integration notes, the reference model with its
cases and studies, the RTL of every unit (frozen, with the one release 1.2
change after the freeze), the top-level bench (12 runs, also from random start
states) with coverage, mutants and the two planted faults of release 1.2 in
CI, the four-state check and the root-gate check, sizing (3 lanes kept),
floorplan, scan, power grid, placement, clock tree, routing, GDS and the views
of the three revisions, the functional round with its round log and touched
list (`runs/function_rounds.csv`, `runs/function_touched.txt`), the sign-off of
the 135 and 140 MHz revisions with their recorded figures, the timing rounds
of both faster revisions with their round logs and equivalence proofs, the
clock, scan-shift, idle-power and ECO-budget scripts on all three revisions,
and all 16 review findings (`doc/design_review.rst`).

Open, in `signoff/pending`:

- setup of the 170 MHz revision at the slow corner on its SRAM read paths,
  which 5.882 ns cannot meet within the ECO rules.

Open, not run to a verdict:

- the release bars (`signoff run --release`) of the 140 MHz revision, whose
  run had passed 13 checks with none failed when this release was written;
- the release bars of the 170 MHz revision, whose run was killed for lack of
  memory (release 1.1 failed them on the setup item alone, run r14);
- the whole DRC deck on the 170 MHz GDS of release 1.2 (`make full-deck-eco170`).

The runs are in `runs/`.

Known weaknesses:

- Four mutants survive the sign-off command's port-only bench. Two hold a root
  clock gate open, and the root-gate check catches both in every run. The
  other two lose the reset of a flip-flop whose source the reset clears, and
  that they change no port rests on reading the RTL, with no proof (see the
  verification plan, Mutants).
- The command's rtl check leaves some compare points to 64 random runs of
  20,000 cycles: 106 of 44,499 in run r17 (103 in runs r10 to r14, and 410 in a check of commit fd4758b on another machine). The count depends on the time each proof gets
  and varies from run to run. `make equivalence`, `make equivalence-function`,
  `make equivalence-eco` and `make equivalence-eco170` prove the netlists
  equal to the RTL in full.
- The unit tests under `tests/unit` are run by no make target and not in CI.
  They were run by hand for release 1.2 (run r15).
- The metal density rules were not run, since the block carries no metal
  fill.
- IR drop was judged with ideal supplies over the TopMetal1 pins, not at the
  SoC's TopMetal2 crossings.
- The Metal5 straps run only over the SRAMs, with TopMetal1 across the core.
- The SRAM wrappers' read registers and the register port's holding registers
  have no reset by design.
- Hold slack at the fast corner is only +0.042 ns (+0.043 ns at 170 MHz).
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
| `make ci` | the test command: model checks, the four-state runs, the root-gate check and its self-test, the sign-off command's bench, coverage, mutant and planted-fault checks, synthesis, floorplan, placement, equivalence, early sign-off and the floorplan check, all on the release 1.2 RTL; ends with `N passed, N failed` |
| `make root-gates`, `make root-gates-selftest` | every bench run with the root-gate watch bound into the RTL, and the check's own test on a short bound and mutants 9 and 99 |
| `make synth`, `make floorplan`, `make place` | the flow stages on the release 1.2 RTL, each redone only when the content of its inputs changes |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make release-1.1` | the release 1.1 layout from the RTL of commit c078f7e, through every stage to GDS under `build/release_1_1/`, checked byte for byte against runs r10 and r14 |
| `make function`, `make final` | the functional round on that layout and the release 1.2 base views in `build/final/` |
| `make eco`, `make eco170` | the 140 and 170 MHz timing rounds on the base and their views |
| `make equivalence-function`, `make equivalence-release-1.1` | the base netlist against the release 1.2 RTL, and against the release 1.1 RTL, which must fail at the changed registers |
| `make views` | collects every view of the three revisions into `build/views/og2deq/`, `build/views/og2deq_eco140/` and `build/views/og2deq_eco170/` |
| `make round-log` | writes the round logs of the three rounds to `runs/function_rounds.csv`, `runs/eco140_rounds.csv` and `runs/eco170_rounds.csv`, and the functional round's touched list to `runs/function_touched.txt` |
| `make signoff` | the sign-off command on the three revisions and the project's own scripts on each (clock report, scan shift, idle power, ECO budget against release 1.1 and equivalence); `SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS` and `ECO170_SIGNOFF_FLAGS` pass `--record` or `--release`, and `SIGNOFF_JOBS` sets the command's jobs |
| `make full-deck`, `make full-deck-eco170` | the kit's whole DRC deck, extra rules included, on one core, on the base GDS or the 170 MHz GDS (`signoff/og2deq_full_deck.toml`) |
| `make early` | early sign-off on the placed design |
| `make model` | regenerates the test cases from the reference model |
| `make picture`, `make picture-routed` | draw `doc/layout_placed.png` and `doc/layout_routed.png` |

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
  functional round.
- `doc/integration.rst`: integration notes for the SoC team.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, bench runs and mutants.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table, a record of each run that decided something, the
  round logs of the functional round and both ECO revisions and the
  functional round's touched list (written by `make round-log`), and
  `runs/signoff.csv`, which the sign-off command's `--record` writes.
