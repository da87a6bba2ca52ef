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
| `clk_rd`, 135 MHz revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r10, r14 |
| `clk_rd`, 140 MHz revision | 7.142 ns | setup slack +1.118 ns, hold +0.042 ns, every corner and mode | r10, r14 |
| `clk_rd`, 170 MHz revision | 5.882 ns | **not met**: setup slack -0.111 ns at the slow corner on 214 SRAM read registers (+0.054 ns on every other path), every other corner and mode met; the shortest period met is 5.993 ns (166.9 MHz); hold +0.043 ns | r12, r14 |
| `clk_cfg` | 20 ns | met | r10 |
| hold, every corner and mode | 0 ns | +0.042 ns (fast corner; +0.155 ns slow) | r10 (slow figure r08) |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass | r10 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r10 |
| the same, 140 MHz revision at 7.142 ns | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report-eco`) | r10 |
| the same, 170 MHz revision at 5.882 ns | 3.0 ns / 0.6 ns | 2.205 ns / 0.425 ns (`make clock-report-eco170`) | r14 |
| utilization at the floorplan | 53% | 52.96% (53.0% in the floorplan log of r10) | r02, r10 |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, r10 |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5 | r10 |
| size | about 32,000 cells estimated, planned size corrected to about 65,000 at the first synthesis (run r01: 65,415 logic cells, because the storage that the plan gives each unit is mostly flip-flops, 13,584 of them; see the specification, Sizes) | 65,547 logic cells (69,409 with buffers and ties) | r10 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r10 |
| idle power against full load | 15% | 4.4% (6.56 of 148.8 mW standard-cell power) (`make idle-power`) | r10 |
| the same, 140 MHz revision at 7.142 ns | 15% | 4.4% (6.75 of 154.3 mW standard-cell power) (`make idle-power-eco`) | r10 |
| the same, 170 MHz revision at 5.882 ns | 15% | 4.2% (7.90 of 187.8 mW standard-cell power) (`make idle-power-eco170`) | r14 |
| root gates at rest | each enable low within its bound | 12 of 12 bench runs, longest falls 43, 165, 165 and 118 cycles against 64, 300, 300 and 160 (`make root-gates`) | r10 (CI) |
| scan shift, all three revisions | every chain | 9 chains, 13,584 flops, no mismatch (`make scan-shift`, `make scan-shift-eco`, `make scan-shift-eco170`) | r10, r14 |
| static IR drop | 3% per rail | 0.09% (0.115% for the 170 MHz revision at 5.882 ns; ideal supplies over the TopMetal1 pins) | r10, r12 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 on all three revisions (and 0 markers from the kit's antenna deck made stricter, run r08) | r10, r12 |
| the kit's whole DRC deck, extra rules included | none | 0 markers of 862 rules on the 135 MHz and on the 170 MHz GDS (`make full-deck`) | r13 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | r10 |
| gate simulation | every run | 24 of 24, all three revisions | r10, r12 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r10, r12 |
| ECO instances added, resized or moved | 4% | 0 of 83,369 at 140 MHz; 1,984 of 83,369 (2.38%) at 170 MHz (`make eco-budget`, `make eco-budget-eco170`, round logs) | r10, r11 |
| die area at the RTL freeze | 4,500,000 to 4,525,000 um2 | 4,511,731 um2 (2,507.52 x 1,799.28 um) | r10 |

## Release 1.1

This is release 1.1 of the block. It adds a third revision of the same
layout, `og2deq_eco170`, made for `clk_rd` at 170 MHz (5.882 ns) by a timing
ECO round on the routed 135 MHz database, with its sign-off configuration,
round log (`runs/eco170_rounds.csv`) and views. The ECO script's repair path
now works (run r11): it repairs on the round's own extraction, sizes up and
buffers only, locks every unchanged cell while it legalizes, routes the
changed nets again, fails on any routing or antenna violation and logs
extracted figures. Release 1.1 also records the kit's whole DRC deck on the
135 and 170 MHz GDS files and derives the parasitic corner factors in the
specification (Parasitic corners). Release 1.0 (commit fd4758b, run r10)
signed off the 135 MHz revision. The RTL is still the one frozen at commit
34c4bf9, and the 135 and 140 MHz layouts are byte for byte those of
release 1.0.

`make signoff` rebuilds the three databases from the committed files and
judges each, and `make views` collects their views into `build/views/og2deq/`,
`build/views/og2deq_eco140/` and `build/views/og2deq_eco170/`.

| Revision | `clk_rd` | Verdict | Run, commit |
|---|---|---|---|
| `og2deq` | 7.407 ns | SIGNOFF PASS, 29 checks; release bars passed in release 1.0 (r10) | r14, c078f7e |
| `og2deq_eco140` | 7.142 ns | SIGNOFF OPEN, 29 passed, open: frozen (a fault of the command); release bars fail on it alone (r10) | r14, c078f7e |
| `og2deq_eco170` | 5.882 ns | SIGNOFF OPEN, 29 passed, open: setup at the slow corner; release bars fail on it alone (30 passed, record 21 of 21) | r14, c078f7e |

The 135 MHz revision is signed off. The 140 MHz revision is not, though every
target holds for it at 7.142 ns. Its frozen check names the routed base
database that its round starts from, which the sign-off command cannot read
("incompatible database schema revision 0.139 > 0.129", tried again in this
release), and with the base DEF as the start it stops with "frozen.start is
the final layout itself", since the round changed nothing. The ECO budget
counter (`make eco-budget`) stands in.

The 170 MHz revision is not signed off. Round 1 touched 1,984 of the 83,369
instances (2.38%, limit 4%), its netlist is proved equal to the RTL, and its
frozen check, started from the base DEF, passes. Every check but one passes at
5.882 ns: setup at the slow corner misses by 0.111 ns at 214 endpoints, all
of them SRAM read registers. The macro's read data comes 5.56 ns after its
clock with the 5% derate and goes straight into the wrapper's read register,
so no cell lies on these paths, and the frozen clock tree gives that register
no later clock. Three approaches were weighed (run r11): sizing and buffering
closed every other path, the read register's other sizes and scan flip-flop
types gain nothing, and moving it to the macro pins gains at most 0.03 ns.
The same layout meets every timing check at 5.993 ns (166.9 MHz, run r12).
The miss stands in `signoff/pending` with that figure and its cause, and the
specification gives the derivation (ECO revisions).

The verdicts come from run r14 (`runs/r14_release_1_1.rst`): a
clean clone of commit c078f7e with an empty build folder and an empty `HOME`
ran `make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`, which
rebuilt every stage and judged the three revisions with the sign-off command
and the project's own scripts, with exit 0 in 167 minutes. The three layouts
came out byte for byte as in runs r10 and r11, `runs/signoff.csv` came out
unchanged, and every own script passed on each revision. The 170 MHz
revision's release bars (`signoff run --release`) then failed on its open
setup item alone. The kit's whole DRC deck ran on the 135 and 170 MHz GDS
files in run r13. The target table's figures name their runs. The commits
after c078f7e change documents, run records and `tools/README.rst` only.

## Closed and open

Closed: the specification (with its floorplan, parasitic corners and ECO
revisions chapters) and interface, the integration notes, the reference
model with its cases and studies, the RTL of every unit (frozen), the
top-level bench (12 runs, also from random start states) with coverage and
mutants in CI, the four-state check and the root-gate check, sizing (3 lanes
kept), floorplan, scan, power grid, placement, clock tree, routing, GDS and
the views of the three revisions, the sign-off of the 135 MHz revision with
its recorded figures, the ECO script's repair path, ECO round 1 of both
faster revisions with their round logs and equivalence proofs, the recorded
figures of the 170 MHz revision, the clock, scan-shift, idle-power and
ECO-budget scripts on all three revisions, the kit's whole DRC deck on the 135
and 170 MHz GDS files (no marker, run r13), and all 16 review findings
(`doc/design_review.rst`).

Open, each in `signoff/pending`:

- the frozen check of the 140 MHz revision, a fault of the command (above),
  so that revision is not signed off and fails the release bars;
- setup of the 170 MHz revision at the slow corner on its SRAM read paths,
  which 5.882 ns cannot meet within the ECO rules; it meets 5.993 ns.

The runs are in `runs/`.

Known weaknesses:

- Four mutants survive the sign-off command's port-only bench. Two hold a root
  clock gate open, and the root-gate check catches both in every run. The
  other two lose the reset of a flip-flop whose source the reset clears, and
  that they change no port rests on reading the RTL, with no proof (see the
  verification plan, Mutants).
- The command's rtl check leaves some compare points to 64 random runs of
  20,000 cycles. It left 103 of 44,499 in runs r10 and r12, and 410 in a
  check of commit fd4758b on another machine, so the count depends on the time
  each proof gets and varies from run to run. `make equivalence` and
  `make equivalence-eco170` prove the netlists equal to the RTL in full.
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

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, the four-state runs, the root-gate check and its self-test, the sign-off command's bench, coverage and mutant checks, synthesis, floorplan, placement, equivalence, early sign-off and the floorplan check; ends with `N passed, N failed` |
| `make root-gates`, `make root-gates-selftest` | every bench run with the root-gate watch bound into the RTL, and the check's own test on a short bound and mutants 9 and 99 |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when the content of its inputs changes |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make final`, `make eco`, `make eco170` | clock tree, routing, GDS and views; the 140 and 170 MHz ECO rounds |
| `make views` | collects every view of the three revisions into `build/views/og2deq/`, `build/views/og2deq_eco140/` and `build/views/og2deq_eco170/` |
| `make round-log` | writes the round logs of `make eco` and `make eco170` to `runs/eco140_rounds.csv` and `runs/eco170_rounds.csv` |
| `make signoff` | the sign-off command on the three revisions and the project's own scripts on each (clock report, scan shift, idle power; ECO budget and equivalence for the ECO revisions); `SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS` and `ECO170_SIGNOFF_FLAGS` pass `--record` or `--release`, and `SIGNOFF_JOBS` sets the command's jobs |
| `make full-deck` | the kit's whole DRC deck, extra rules included, on the 135 and 170 MHz GDS files, one core each (`signoff/og2deq_full_deck.toml`) |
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
`signoff/og2deq.limits.toml`), OpenROAD, KLayout, Verilator, Yosys, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and how each step calls them are in
`tools/` (see `tools/README.rst`).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, schedule, memories,
  clocking, floorplan and power grid, budgets, parasitic corners, sizes, the
  RTL freeze and the ECO revisions.
- `doc/integration.rst`: integration notes for the SoC team.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, bench runs and mutants.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table, a record of each run that decided something, the
  round logs of both ECO revisions (written by `make round-log`), and
  `runs/signoff.csv`, which the sign-off command's `--record` writes.
