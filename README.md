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

The design is not signed off. The RTL, the reference model, the testbench and
the flow through global placement exist; clock tree, routing, GDS, the full
sign-off run and the 140 MHz ECO revision do not yet.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| `clk_rd`, base revision | 7.407 ns | setup WNS +0.844 ns, ideal clocks, slow corner, placed | r02, 1d1cf1c |
| `clk_rd`, ECO revision | 7.142 ns | setup WNS +0.579 ns, same database | r02, 1d1cf1c |
| `clk_cfg` | 20 ns | met at placement | r02, 1d1cf1c |
| utilization at the floorplan | 53% | 52.96% | r02, 1d1cf1c |
| outline aspect | 1.4:1 | 1.400 (core 2,487 x 1,777 um) | r02, 1d1cf1c |
| planned size | 64,000 cells | 65,415 logic cells (69,453 with buffers and ties) | r01, 1d1cf1c |
| throughput | 1,000 symbols per 1,000 cycles | not yet measured | |
| hold, every corner and mode | 0 ns | not yet measured (no clock tree) | |
| insertion delay / skew of `clk_rd` | 3.0 ns / 0.6 ns | not yet measured | |
| static IR drop | 3% per rail | not yet measured | |
| idle power against full load | 15% | not yet measured | |
| DRC, LVS, antennas | none | not yet measured | |

## Closed and open

Closed: the specification and interface, the reference model with its cases
and studies, the RTL of every unit with unit benches matching the model bit
for bit, first-synthesis sizing (3 lanes kept), the floorplan, scan swap and
stitch, power grid and trial placement with the floorplan check, and the
equivalence proof of the placed netlist.

Open: the top-level bench against the RTL, mutants and coverage, the clock
tree, routing, GDS and hand-off views, the sign-off run in both modes, the
project's own sign-off scripts, and the 140 MHz ECO rounds. The review
findings and their status are in `doc/design_review.rst`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, bench checks of the sign-off command, synthesis, floorplan, placement, equivalence, early sign-off and the floorplan check; ends with `N passed, N failed` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when the content of its inputs changes |
| `make eqcheck` | proves the placed netlist equal to the RTL |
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
