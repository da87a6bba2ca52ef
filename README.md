# Ogbomosho-2DEQ

Ogbomosho-2DEQ (`og2deq`) is the detector partition of an eight-beam archival
optical read channel on IHP SG13G2. It equalizes the beam-interleaved samples
of timing recovery in two dimensions toward a PR(1,2,2,1) target, detects
each track in three passes of a windowed 8-state max-log BCJR with
neighbor-track interference cancellation, and hands hard bits with 6-bit LLRs
to the RLL and ECC decoder in input order, one symbol per `clk_rd` cycle. It
holds twelve two-port 256 x 32 SRAMs.

![placed og2deq](doc/layout_placed.png)

The picture is the trial placement (run r02, commit 1d1cf1c), drawn by
`make picture`: the SRAMs stand in two columns of six rows, each pair of rows
facing one lane's channel, with the equalizer and register port on the west
side and the output unit on the east.

## State

The design is not signed off. The first whole run of the sign-off command on
the base revision (run r05, commit 073a0c5) passed 28 checks and failed two:
mutants, because the workload run fails on the RTL as Yosys reads it (one LLR
differs by 1 from the simulator's), and record, because no passing run has
been recorded yet. The 140 MHz revision passed every timing, layout and deck
check at 7.142 ns on the earlier layout (run r04); its whole run on the
current layout has not been made. Both misses stand in `signoff/pending`.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| `clk_rd`, base revision | 7.407 ns | setup slack +1.383 ns, every corner and mode | r05, 073a0c5 |
| `clk_rd`, ECO revision | 7.142 ns | +1.138 ns after routing; sign-off +0.885 ns on the r03 layout | r05 / r04, 354f0f0 |
| `clk_cfg` | 20 ns | met | r05, 073a0c5 |
| hold, every corner and mode | 0 ns | +0.042 ns | r05, 073a0c5 |
| uncertainty, derates, port budgets | as locked | sdc, clocks and constrained checks pass | r05, 073a0c5 |
| insertion delay / skew of `clk_rd`, slow | 3.0 ns / 0.6 ns | 2.209 ns / 0.429 ns (`make clock-report`) | r05, 073a0c5 |
| utilization at the floorplan | 53% | 52.96% | r02, 1d1cf1c |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, 1d1cf1c |
| layers | signals Metal1-Metal5, grid Metal5/TopMetal1 | nothing on TopMetal2, no signal above Metal5 | r05, 073a0c5 |
| planned size | 64,000 cells | 65,547 logic cells (69,409 with buffers and ties) | r05, 073a0c5 |
| throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`, workload run) | r05, 073a0c5 |
| idle power against full load | 15% | 4.3% (6.41 of 148.9 mW standard-cell power) | `make idle-power` on the r03 layout, 80fcac3 |
| static IR drop | 3% per rail | ir check passes (ideal supplies over the TopMetal1 pins) | r05, 073a0c5 |
| DRC, LVS, antennas, router | none | pass, pass, 0, 0 | r05, 073a0c5 |
| coverage, gate simulation | 90% lines and branches; every run | pass, 24 of 24 | r05, 073a0c5 |
| mutants | 26 of 30, 14 of 20 | not judged: the unmutated RTL fails under Yosys | r05, 073a0c5 |
| ECO instances added, resized or moved | 4% | 0 of 83,369 | r05, 073a0c5 |

## Closed and open

Closed: the specification and interface, the reference model with its cases
and studies, the RTL of every unit, the top-level bench (12 of 12 runs, also
from random start states), the four-state check, sizing (3 lanes kept),
floorplan, scan, power grid, placement, clock tree, routing, GDS and hand-off
views, the clock, scan-shift, idle-power and ECO-budget scripts, ECO round 1
of the 140 MHz revision with its equivalence proof, and all 16 review
findings (`doc/design_review.rst`).

Open: the mutants check (the RTL reads differently in Yosys), mutants and
coverage in CI, the recorded figures (`runs/signoff.csv`), a whole run of the
140 MHz revision on the current layout, RTL freeze, and the ECO revision's
frozen check, which is listed in `signoff/pending` as a fault of the command
(the round changed nothing, so the layout equals its start and the command will
not compare them; `scripts/eco_budget.py` stands in). The runs are in
`runs/`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, bench checks of the sign-off command, synthesis, floorplan, placement, equivalence, early sign-off and the floorplan check; ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when the content of its inputs changes |
| `make eqcheck` | proves the placed netlist equal to the RTL |
| `make final`, `make eco` | clock tree, routing, GDS and views; the 140 MHz ECO rounds |
| `make signoff` | the sign-off command on both revisions and the project's own scripts (clock report, scan shift, idle power, ECO budget) |
| `make early` | early sign-off on the placed design |
| `make model` | regenerates the test cases from the reference model |
| `make picture` | draws `doc/layout_placed.png` |

`build/` may be a link to a cache folder. CI runs `.ci/run`, which installs its
Debian packages and calls `make ci`.

## Tools

The project needs the installed `signoff` command (the project's sign-off,
configured in `signoff/og2deq.toml` with the locked limits in
`signoff/og2deq.limits.toml`), OpenROAD, KLayout, Verilator, Yosys, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools and how each step calls them are in
`tools/` (see `tools/README.rst`).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, schedule, memories,
  clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers, drain and resets.
- `doc/design_review.rst`: the review table.
- `doc/test_cases.rst`: the case files that the model writes.
- `runs/`: the run table and a record of each run that decided something.
