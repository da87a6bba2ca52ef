Integration notes
=================

``og2deq`` is a flat hard block on IHP SG13G2 with twelve two-port 256 x 32
SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``). The read-channel SoC has one
instance of it, between timing recovery on its west edge and the RLL and ECC
decoder to the east. It is delivered at three levels: the base revision
``og2deq`` with ``clk_rd`` at 135 MHz (7.407 ns), which ships first, its ECO
revision ``og2deq_eco140`` at 140 MHz (7.142 ns), and the 170 MHz grade
``og2deq_170`` (5.882 ns), a layout of its own with a clock tree designed
for the SRAM read paths (see Revisions).
Ports, registers, the drain and the resets as seen from outside are given in
the interface document (Interface), and the arithmetic, clocking and budgets
in the specification (Ogbomosho-2DEQ specification).

This is release 1.7. Its RTL is that of release 1.2, in which ``dec_llr``
saturates at -31 and +31 and ``ID`` reads 0x4F32_0302 (see Decision port and
ID), with two changes of the intake's drain (see Drain). The 135 and 140 MHz
layouts are release 1.1's routed layout, on the floorplan of release 1.7,
with ten cells added for the release 1.2 change, 56 clusters of spare cells
and 5 and 18 cells for the drain, and the 140 MHz timing round on it. The
170 MHz grade ``og2deq_170`` is release 1.4's RTL laid out on the same
floorplan, with the same 23 cells. It replaces release 1.3's 170 MHz ECO
revision ``og2deq_eco170``, which met 5.993 ns at best and is rebuilt from
commit ``42f6632``.

Every figure below names the run that made it. Release 1.7's floorplan puts
2 um between the back edges of the paired SRAM rows, so every level was
placed, clocked and routed again in run r32, which also signed all three
off from a clean clone. A figure of an earlier run comes from the layout of
that run, on release 1.6's floorplan or before.

Decision port and ID
--------------------

``dec_llr`` is a 6-bit two's complement LLR from -31 to +31, positive for a
1, so a decoder with a 5-bit magnitude and a sign bit takes every value
unchanged, and both decisions have the same largest weight. Release 1.1 and
earlier (``ID`` revision 1) sent -32 for the most confident 0, about 44% of
the workload's decisions (run r15). ``dec_bit`` and the decision order are
the same in both. ``ID`` reads 0x4F32_0302: code 0x4F32, 3 lanes and
revision 2, and firmware can read ``ID[7:0]`` to tell a part that can send
-32 from one that cannot.

Drain
-----

A drain that a new read ends is not completed. When a read starts during the
padding of a drain with real decisions inside and breaks off before its first
whole rotation, or starts and breaks off while such a drain finishes,
``STATUS`` shows ``in_flight`` 1 and ``drained`` 0 until the host requests
another drain. If the read started
during the padding, the earlier read's last decisions stay inside until then.
If it started after the last padding rotation, they still leave. That drain
pads on from where the padding stopped, or inserts one padding rotation if the padding had ended, and sets
``drained`` after the last of them has left.
In release 1.4 and earlier, ``in_flight`` reads 0 there and the next drain
completes at once, while those decisions are still inside. ``ID`` reads the
same in both releases.

Views
-----

``make final`` writes the views of the base revision to ``build/final/``
(release 1.1's layout rebuilt with ``make release-1.1``, and the functional,
spare and drain rounds on it),
``make eco`` those of the 140 MHz revision to ``build/eco140/final/`` and
``make og2deq-170`` those of the 170 MHz grade to ``build/og2deq_170/final/``.
``make views`` copies the three sets into ``build/views/og2deq/``,
``build/views/og2deq_eco140/`` and ``build/views/og2deq_170/``, each with a
``SHA256SUMS`` file, and fails if a set's ``og2deq_func.sdc`` does not give
its level's ``clk_rd`` period. Every file has the same name in each
folder.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - File
     - Content and use
     - Caveats
   * - ``og2deq.gds``
     - the layout with the kit's standard cells and SRAM merged in, for the
       SoC's stream-out, DRC and LVS
     - No metal fill. The density rules were not run, and DRC and LVS took
       the SRAMs as black boxes (see Fill and density).
   * - ``og2deq.lef``
     - abstract for the SoC's floorplan and router: size, pins and
       obstructions
     - Every layer that the block uses, Metal1 to TopMetal1, is obstructed
       over the whole outline, pins aside, so the SoC routes nothing over the
       block below TopMetal2. Abstracts of run r08 and earlier drew the
       obstructions shape by shape, with gaps.
   * - ``og2deq_slow.lib``, ``og2deq_typical.lib``, ``og2deq_fast.lib``
     - timing models of the block for the SoC's timer, one a corner
       (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C)
     - Each is written in a session of its own from the ``func`` constraints,
       so they hold no ``shift`` timing, and ``scan_mode`` and ``scan_en``
       have no arcs. The boundary driving cells are left out, so the SoC's
       own drivers set the input slews. The model leaves out path exceptions
       given with ``-through`` or ``-to`` and can be tighter than the block.
       SRAM timing inside comes from the kit's own Liberty of the macro, whose
       fast corner is at -55 C against -40 C for the standard cells.
       ``area`` is the sum of the placed instances, fill cells included
       (4,302,988 um2 in run r32), not the outline. The models of the base
       and 140 MHz revisions differ only where the period enters, because
       their layout is the same.
   * - ``og2deq.v``
     - netlist of the routed layout without fill cells, with the scan chains
       stitched, for the SoC's gate simulation, LVS and timing
     - The SRAMs are instances of the kit's macro and need its Verilog model.
       The netlist has no supply ports. The RTL drives ``scan_out`` low, and
       only this netlist carries the chains.
   * - ``og2deq_slow.spef``, ``og2deq_typical.spef``, ``og2deq_fast.spef``
     - parasitics of the block's nets, for flat timing of the SoC with this
       netlist
     - One nominal extraction with the platform's rules. The slow and fast
       files differ from the typical one only in ``*C_UNIT``, which scales
       every capacitance by 1.12 and 0.88. Resistance is not scaled, and vias
       take 2 ohm a cut. The specification derives the factors and what they
       leave out (Parasitic corners).
   * - ``og2deq_func.sdc``, ``og2deq_shift.sdc``
     - the block's constraints by mode as the timer reads them after the
       clock tree, for flat timing with the netlist and SPEF
     - Clocks are propagated, and every port budget refers to the clock pin
       of one register at the mean clock arrival (``-reference_pin``), which
       only the block's own netlist resolves. The driving cell names the slow
       library ``sg13g2_stdcell_slow_1p08V_125C`` at every corner. The
       ``og2deq_func.sdc`` of ``og2deq_eco140`` and ``og2deq_170`` have
       ``clk_rd`` at 7.142 and 5.882 ns and the bounds that follow from it.
       ``og2deq_shift.sdc`` is the same in all three.
   * - ``og2deq.def``
     - the routed layout with fill cells and the supply nets, for the SoC's
       floorplan and extraction where a DEF is preferred to the LEF
     - The same for the base and 140 MHz revisions.

The 140 MHz round changed no instance, so the DEF, netlist, LEF and SPEF of
the base and 140 MHz revisions are byte for byte the same (run r16). That revision's ``func`` constraints give ``clk_rd`` at 7.142 ns, and
its fast Liberty view, written from them, differs from the base one.

``og2deq_170`` has the base's outline, SRAM places and orientations, pins
(the DEF's ``PINS`` section byte for byte) and power grid (``SPECIALNETS``
byte for byte), so its abstract has the same size, pins and supply straps.
Everything else differs from the base: its own synthesis at 5.882 ns,
placement, scan chains, clock tree, routing and spare clusters, so its DEF,
netlist, SPEF, GDS and Liberty views are its own, with the drain rounds' 23
cells in other places (run r32). Its ``func`` constraints give
``clk_rd`` at 5.882 ns, which it meets inside: its slow Liberty view gives
``clk_rd`` a minimum period of 5.869 ns, against 6.114 ns in the base's and
the 140 MHz revision's (the views of commit ``1437cf7``, run r32). ``make views`` fails if a level's
slow view needs a longer period than the level's own.

Placement and power
-------------------

The block is a rectangle with no north pins. Its floorplan, pin order and
power grid are given in the specification (Floorplan).

.. list-table::
   :header-rows: 1

   * - Figure (runs r08 and r32)
     - Value
   * - die (LEF ``SIZE``)
     - 2,507.52 x 1,799.28 um (4,511,731 um2)
   * - core
     - 2,487.36 x 1,776.60 um, 10.08 um in from the west and east edges
       and 11.34 um from the south and north
   * - signal layers used
     - Metal2 to Metal5
   * - supply layers used
     - Metal1 rails, Metal5 over the SRAMs only, TopMetal1
   * - TopMetal2
     - no shape, left to the SoC

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (run r32)
   * - ``smp_*``, ``clk_rd``, ``rst_rd_n``
     - west
     - Metal3
     - y = 859.32 to 903.00 um
   * - ``dec_*``
     - east
     - Metal3
     - y = 1,475.88 to 1,509.48 um
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``
     - south
     - Metal2
     - x = 92.16 to 284.16 um
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x = 1,244.16 to 1,289.76 um

Each signal pin is a shape of 0.2 x 0.72 um on the die edge. Each of the 50
inputs that the logic reads has an antenna diode at its pin, and each of the
53 outputs is driven by a buffer beside its pin. The 23 register-port inputs
that the interface document declares ignored (``cfg_addr[1:0]`` and
``cfg_wdata[31:11]``) are not connected inside.

The supply pins are the block's 33 ``VDD`` and 33 ``VSS`` straps on
TopMetal1, each 4.0 um wide and running north-south over the full core height (y = 11.12 to 1,788.16 um). Straps of one net are 75.6 um apart,
and each ``VDD`` strap lies 37.8 um east of a ``VSS`` strap. The first
``VSS`` strap is centred at x = 30.08 um and the first ``VDD`` strap at
x = 67.88 um. ``VDDARRAY!`` of the SRAMs is tied to ``VDD`` inside.

The SoC's grid must join every one of the 66 straps from TopMetal2, with
east-west straps that cross them along their length. The sign-off ir check
placed ideal supplies over the whole of each TopMetal1 pin shape, so its
figure holds only where the SoC keeps every strap at its supply along its
whole length. The drop in the SoC's grid, and along the TopMetal1 straps
between the SoC's crossings, is not in the block's figure and adds to it
within the specification's 3% per rail.

.. list-table::
   :header-rows: 1

   * - Supply figure
     - Value
     - Run
   * - static IR drop, ``VDD``
     - 0.966 mV (0.081%), estimate
     - r32
   * - static IR drop, ``VSS``
     - 1.25 mV (0.104%), estimate
     - r32
   * - power at the workload, base revision, typical corner
     - 177.4 mW, estimate
     - r32
   * - power at the workload, 140 MHz revision, typical corner
     - 183.8 mW, estimate
     - r32
   * - power at the workload, ``og2deq_170`` at 5.882 ns, typical corner
     - 222.7 mW, estimate
     - r32
   * - static IR drop, ``og2deq_170``, ``VDD`` and ``VSS``
     - 1.21 mV (0.101%) and 0.983 mV (0.082%), estimate
     - r32
   * - standard-cell power, idle against workload, typical corner
     - 6.37 of 150.4 mW (4.2%), estimate
     - r32
   * - the same, ``og2deq_170`` at 5.882 ns
     - 7.56 of 189.3 mW (4.0%), estimate
     - r32

The power and IR figures are estimates. They come from a workload simulation
without cell delays (so glitch power is left out), at the typical corner
only, with the SRAMs' power taken from the kit's Liberty of the macro. The
sign-off figure averages the workload run over its whole 130.0 us, start-up
and drain included. Over the steady part of the run alone (8.6 to 107.7 us)
the base revision draws 231.7 mW, 82.9 mW of it in the SRAMs, and the SoC's
supply budget should take that figure (run r17, ``make idle-power``; the
spares of release 1.3 add leakage only).

Fill and density
~~~~~~~~~~~~~~~~

The block carries standard-cell fill cells but no metal fill on any layer.
The kit's whole DRC deck, main and extra rules (862 rules), found no marker
on the release 1.7 base GDS and on its ``og2deq_170`` GDS (run r32), and the
140 MHz revision shares the base's DEF byte for byte. The sign-off command's DRC runs without the density rules and
takes the SRAMs as black boxes, so it does not judge the macros' own shapes
against their neighbours. The project's macro-edge check (``make
macro-edges``, ``make macro-edges-eco`` and ``make macro-edges-170``) cuts a
band along every SRAM edge out of the GDS, flat with the SRAMs' own layout,
and runs the kit's main and maximal decks on it. It found no marker on any
of the three levels (run r32). The SoC must add metal fill over the block and
run the density rules on the chip, with the SRAMs' own layout included.

The SRAM rows that turn their back edges to each other stand 2 um apart
(specification, Floorplan), since the macro's N-well and Metal4 reach its
back edge. The back edges of rows 1 and 6 lie on the core edges, 11.34 um
inside the die's edges.

Clocks
------

Both clocks enter the block at one pin each and are balanced inside. The
insertion delay below is the latest arrival at a sink with the 5% late
derate. The ``clk_rd`` sinks are 13,168 flip-flops and the 24 SRAM clock pins,
and the ``clk_cfg`` sinks are 416 flip-flops. The figures are the same in
``func`` and ``shift``.

.. list-table:: Clock arrival at the sinks (``make clock-report``, run r32)
   :header-rows: 1

   * - Corner
     - ``clk_rd`` earliest
     - ``clk_rd`` latest
     - ``clk_rd`` skew
     - ``clk_cfg`` earliest
     - ``clk_cfg`` latest
     - ``clk_cfg`` skew
   * - slow
     - 1.757 ns
     - 2.139 ns
     - 0.381 ns
     - 0.989 ns
     - 1.041 ns
     - 0.052 ns
   * - typical
     - 1.104 ns
     - 1.344 ns
     - 0.240 ns
     - 0.627 ns
     - 0.655 ns
     - 0.028 ns
   * - fast
     - 0.736 ns
     - 0.893 ns
     - 0.157 ns
     - 0.425 ns
     - 0.444 ns
     - 0.019 ns

The tree's cells, places and sinks are those of the release 1.1 layout, and
the frozen check found them unchanged on the base and the 140 MHz revision
(run r32), whose figures are the same.

``og2deq_170`` has a tree of its own, built for its SRAM read paths
(specification, Clocking, SRAM read ports at 170 MHz). Its read registers sit
on leaves of their own up to the latest flip-flop, and its read ports' SRAM
clock pins come up to 0.47 ns before that at the clock-tree stage, so its
SRAM clock pins are the earliest sinks and its skew is larger than the
base's:

.. list-table:: Clock arrival at the sinks, ``og2deq_170`` (``make clock-report-170``, run r32)
   :header-rows: 1

   * - Corner
     - ``clk_rd`` earliest
     - ``clk_rd`` latest
     - ``clk_rd`` skew
     - ``clk_cfg`` earliest
     - ``clk_cfg`` latest
     - ``clk_cfg`` skew
   * - slow
     - 1.470 ns
     - 2.028 ns
     - 0.558 ns
     - 0.772 ns
     - 0.823 ns
     - 0.050 ns
   * - typical
     - 0.934 ns
     - 1.265 ns
     - 0.331 ns
     - 0.485 ns
     - 0.514 ns
     - 0.029 ns
   * - fast
     - 0.622 ns
     - 0.832 ns
     - 0.210 ns
     - 0.327 ns
     - 0.344 ns
     - 0.017 ns

The mean arrival at the port registers, from which the port budgets count,
is 1.809 ns for ``clk_rd`` and 0.779 ns for ``clk_cfg`` in ``og2deq_170`` at
the slow corner on the sign-off command's extraction, against 1.965 ns and
0.996 ns in the base and the 140 MHz revision (run r32). An SoC balances timing
recovery's and the decoder's clocks to the level that it builds.

The specification's limits for ``clk_rd`` at the slow corner are 3.0 ns of
insertion delay and 0.6 ns of skew. The Liberty views also carry the
insertion delay as clock-tree path arcs on ``clk_rd`` and ``clk_cfg`` for the
SoC's clock tree.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. Timing recovery's registers that launch the samples
must therefore get ``clk_rd`` at about the block's insertion delay, and so
must the decoder's registers that take the decisions. Any difference between
the two trees comes out of the budgets below.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_*``
     - ``clk_rd``
     - 2.9 ns
     -
   * - ``dec_*``
     - ``clk_rd``
     -
     - 3.6 ns
   * - ``cfg_*``
     - ``clk_cfg``
     - 9.0 ns
     - 9.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_mode``, ``scan_en``
     - ``clk_rd``
     - 0.25 ``clk_rd`` periods
     - 0.25 ``clk_rd`` periods
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_cfg``
     - 5.0 ns
     - 5.0 ns

The budgets stay in ns in the ECO revision. The minimum input and output
delays are 0 ns. Every input is assumed to be driven by ``sg13g2_buf_4`` and
every output to drive 20 fF, in every mode. How much each budget leaves
inside the block is derived in the specification (Timing budgets). The clock
uncertainties are 0.2 ns on ``clk_rd`` and 0.5 ns on ``clk_cfg`` for setup,
and 0.05 ns on both for hold. In ``shift`` both clocks run at 40 ns and every
port has 10 ns each way for the tester.

The two clocks are asynchronous. Every path between them is bounded to one
``clk_rd`` period without clock latency and has no hold check.

Resets
------

``rst_rd_n`` and ``rst_cfg_n`` are asynchronous, active low, and released
inside through two-stage synchronizers, so the SoC needs no synchronizer of
its own. What each reset clears and keeps alone is given in the interface
document (Interface, Resets). In short, ``rst_rd_n`` alone clears the
datapath and its status and leaves the register port and the settings, and
``rst_cfg_n`` alone returns the settings to their defaults and leaves the
datapath running on its copy.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_rd_n``
     - 8 ``clk_rd`` cycles and 3 ``clk_cfg`` cycles, whichever is longer
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles and 3 ``clk_rd`` cycles, whichever is longer

Both clocks must run during either reset, because the datapath reloads its
settings from the register port when ``rst_rd_n`` is released. The
constraints bound each reset from its pin to one period of its own clock and
set no hold requirement on it. In ``shift`` the synchronizers are bypassed
and the reset pins act directly on the flip-flops, so both resets must be
held high while the chains shift.

Test
----

The block has full scan. Every flip-flop is a scan flip-flop in one of nine
chains, and every clock gate, root or inferred, takes ``scan_en`` as its test
enable. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains (run r08)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Inverted
   * - 0 to 7
     - ``clk_rd``
     - 1,646 each
     - no
   * - 8
     - ``clk_cfg``
     - 416
     - no

The 13,584 flip-flops in the chains are every scan flip-flop of the netlist.
``make scan-shift`` shifts a pattern through every chain of the final
netlist and checks it at ``scan_out``. Its run on this layout passed with no
mismatch.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_rd`` 7.407 ns (7.142 ns in ``og2deq_eco140``, 5.882 ns in
       ``og2deq_170``), ``clk_cfg`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

In ``shift`` the clock gates are open, the reset synchronizers are bypassed
and the SRAM enables are held low. No capture mode (``scan_mode`` 1 with
``scan_en`` 0) is constrained or timed, no ATPG was run and there is no
fault coverage figure. The equivalence proofs compare the netlist with
``scan_en`` and ``scan_mode`` at 0 and leave ``scan_out`` out.

Each SRAM wrapper ties every BIST input of its macro (``A_BIST_*`` and
``B_BIST_*``, clock, enables, address, data and bit mask) to 0 and
``A_DLY`` and ``B_DLY`` to 1, and forces the macro enables low while
``scan_mode`` is 1. The block has no BIST controller and no memory test port,
and scan neither writes nor reads the arrays. The only access to the twelve
SRAMs is the function itself, through the sample and decision ports. Memory
test of these SRAMs is therefore left to the SoC, which has no direct path to
them in this revision of the block.

Revisions
---------

The 135 and 140 MHz levels start from release 1.1's routed layout, rebuilt
from the release 1.1 RTL. A functional round (``flow/eco_function.tcl``) adds
the ten cells of the release 1.2 change to it, which gives the release 1.2
base, a spare round (``flow/eco_spare.tcl``) adds 56 clusters of spare cells
to that, a drain round (``flow/eco_drain.tcl``) adds the five cells of the
release 1.5 change, and an empty drain round (``flow/eco_drain_empty.tcl``)
the 18 cells of the release 1.6 change, which gives the base revision. The 140 MHz revision is a
timing ECO round on that base (``flow/eco.tcl``), with the floorplan, macros,
power grid, clock gates and clock tree frozen and at most 4% of release 1.1's
instances touched. At 7.142 ns there was nothing to repair. The rounds are
given in the specification (ECO revisions), and the round logs are
``runs/function_rounds.csv``, ``runs/spare_rounds.csv``,
``runs/drain_rounds.csv``, ``runs/drain_empty_rounds.csv`` and
``runs/eco140_rounds.csv``.

The 170 MHz grade ``og2deq_170`` is release 1.4's RTL through the whole flow
at 5.882 ns, with the base's floorplan, pins and grid, a clock tree designed
for the SRAM read paths and a spare round of its own
(``runs/og2deq_170_spare_rounds.csv``), and both drain rounds on that
(``runs/og2deq_170_drain_rounds.csv`` and
``runs/og2deq_170_drain_empty_rounds.csv``; specification, 170 MHz speed
grade).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``og2deq``
     - ``og2deq_eco140``
     - ``og2deq_170``
     - Run
   * - ``clk_rd`` period
     - 7.407 ns
     - 7.142 ns
     - 5.882 ns
     -
   * - sign-off with the release bars (``signoff run --release``)
     - SIGNOFF PASS, 31 checks, frozen included, record 21 of 21
     - SIGNOFF PASS, 31 checks, frozen included, record 21 of 21
     - SIGNOFF PASS, 30 checks (nothing frozen), record 21 of 21
     - r32
   * - setup slack, slow corner, ``func``
     - +1.379 ns
     - +1.114 ns
     - +0.005 ns
     - r32
   * - hold slack, fast corner, ``func``
     - +0.018 ns
     - +0.018 ns
     - +0.058 ns
     - r32
   * - instances added, resized or moved since release 1.1
     - 929 of 83,553 (10 + 896 spares + 5 + 18)
     - 929 of 83,553 (limit 4%)
     - not an ECO: 85,157 instances, 896 of them spares
     - r32
   * - database
     - ``build/final/``
     - ``build/eco140/final/``
     - ``build/og2deq_170/final/``
     -

The 135 MHz revision ships first. The 140 MHz revision is held for the faster
media generation, which awaits the drive customer's qualification. Its frozen
check runs against the release 1.1 DEF and passes.

Release 1.3 delivered a 170 MHz ECO revision, ``og2deq_eco170``, made by a
timing round on the base with the tree frozen. Its SRAM read paths missed by
0.111 ns at 5.882 ns and it met 5.993 ns (166.9 MHz) at best (runs r12 and
r20), because the frozen tree could give the read registers no later clock.
It is no longer built or signed off. Commit ``42f6632`` (release 1.3) rebuilds
it, and an SoC that still uses it must keep ``clk_rd`` at 5.993 ns or longer
at the slow corner.

.. list-table:: Rebuilding
   :header-rows: 1

   * - Command
     - Builds
   * - ``make release-1.1``
     - release 1.1's layout from the RTL of commit ``c078f7e``, which the
       checkout's history must hold, through synthesis, floorplan,
       placement, clock tree and routing, in ``build/release_1_1/``; it fails
       unless the DEF is byte for byte that of run r32
   * - ``make function``, ``make release-1.2``
     - the functional round of release 1.2 on that layout, finished in
       ``build/release_1_2/final/``; it fails unless the DEF is byte for byte
       that of run r32
   * - ``make spare``, ``make release-1.3``
     - the spare round of release 1.3 on that base, finished in
       ``build/release_1_3/final/``; it fails unless the DEF is byte for byte
       that of run r32
   * - ``make drain``, ``make drain-empty``, ``make final``
     - the drain rounds of releases 1.5 and 1.6 on that base, and the base
       revision's views in ``build/final/``
   * - ``make eco``
     - the 140 MHz ECO round on that database and its views in
       ``build/eco140/final/``
   * - ``make og2deq-170``
     - the 170 MHz grade from release 1.4's RTL (commit ``238bb7c``) at 5.882
       ns, its spare round, finished in ``build/og2deq_170/release_1_4/``,
       where it fails unless the DEF is byte for byte that of run r32, then
       both drain rounds and its views in ``build/og2deq_170/final/``
   * - ``make signoff``
     - the unit tests, the sign-off command on the three levels and the
       project's own scripts (clock report, scan shift, idle power, the
       macro-edge check, the ECO budget of the two ECO levels, the spare count and SRAM port table
       of ``og2deq_170``, and each level's equivalence proof)
   * - ``make views``
     - the three sets of views in ``build/views/``

Spare cells
-----------

The base and the 140 MHz revision carry 56 clusters of spare cells, 896
instances, added by the spare round on the routed release 1.2 base
(specification, ECO revisions, Spare cells and Spare round; run r32).
``og2deq_170`` carries 56 clusters of the same cells, placed by the same
round on its own routed layout, with no logic cell more than 250.8 um from a
cluster (``runs/og2deq_170_spare_cells.csv``,
``runs/og2deq_170_spare_reach.csv``; run r32).
Each cluster holds one each of ``sg13g2_sdfrbpq_1``, ``mux2_1``, ``xor2_1``,
``nor4_1``, ``a21oi_1``, ``o21ai_1``, ``nand2_1``, ``nor2_1``, ``inv_2``,
``inv_4``, ``buf_2`` and ``buf_4``, and three ``tielo`` and one ``tiehi`` that
hold every spare input, at most 8 inputs each. The clusters stand in the west
region (9), the three channels (12, 12 and 14) and the east region (9), in
proportion to the logic cells there, and no logic cell lies more than 244.5 um,
along the routing grid, from the middle of a cluster. At 277 um the wire that
a ``nand2_1`` spare adds costs 0.6 ns at the slow corner; a weaker gate drives a
long output through the cluster's ``buf_4``.

``runs/spare_cells.csv`` lists every spare instance with its cluster, cell and
lower-left corner, ``runs/spare_reach.csv`` the clusters and largest distance
by region, and ``doc/layout_spares.png`` shows the base with the clusters
marked, for the base. Every spare and tie instance is named ``spare_cNN_KIND`` and each tie
net ``spare_cNN_tieloK_net`` or ``spare_cNN_tiehi0_net``. The spare flip-flop's
clock, scan enable, scan input, data and reset are tied low, so the clock
tree and the nine scan chains are as they were, and the spares are marked
do-not-touch in the delivered database.

A metal-only fix that uses them:

* takes each spare it needs off its tie net and wires its inputs and output
  in Metal1 and above; a tie keeps its other loads, at most 8;
* clears the do-not-touch mark of the spares it uses, if its script runs
  timing repair on the database;
* for a spare flip-flop, connects ``CLK`` to the nearest leaf net of its
  domain's tree (``clk_rd`` or ``clk_cfg``) that drives fewer than 8 loads,
  ``RESET_B`` to that domain's synchronized reset and, to keep it testable,
  ``SCE`` to ``scan_en`` and ``SCD`` into a chain; its sign-off then shows a
  changed clock tree;
* is judged by a sign-off configuration of its own with a ``[frozen]`` table
  whose start is the released base and which keeps the base layers::

     [frozen]
     start = "build/final/og2deq.def"      # the released release 1.3 base
     keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
     except = ["spare_*"]
     reason = "a metal-only fix: every cell and fill cell stays in place; the spares it rewires are named spare_*"

  where ``clock_tree`` is left out of the keep list only if the fix uses a
  spare flip-flop, and the reason says which spares it uses and why.

Known weaknesses and unchecked items
------------------------------------

* The spare cells reach every logic cell within 264 um, and a fix that
  needs more logic than one or two clusters hold, or a spare flip-flop on a
  scan chain, changes more than metal or changes the clock tree (see Spare
  cells).
* ``og2deq_170`` meets 5.882 ns with +0.005 ns of setup slack on its SRAM
  read paths at the slow corner and 0.558 ns of its 0.6 ns skew, so its
  margin is very small (specification, 170 MHz speed grade; run r32).
* A fix on ``og2deq_170`` with a frozen table must start from that level's own
  DEF (``build/og2deq_170/final/og2deq.def``), not the base's.
* Metal fill and the density rules are left to the SoC (see Fill and
  density).
* The sign-off command's DRC takes the SRAMs as black boxes. Along their
  edges the macro-edge check stands in for it, and further inside the
  macros are the kit's layout (see Fill and density).
* The IR figure assumes ideal supplies over the TopMetal1 pins. The drop up
  to those pins belongs to the SoC's grid, and its share of the 3% is the
  SoC's to set.
* The Metal5 straps run only over the SRAMs. The standard cells are fed from
  the Metal1 rails through via stacks to TopMetal1.
* The SRAM wrappers' read registers and the register port's holding registers
  have no reset by design. They hold unknown values in a four-state
  simulation until first loaded, and no port shows them while unloaded.
* The SRAM arrays have no test in the block (see Test).
* Four mutants of the RTL survive the sign-off command's testbench, which
  sees only ports. Two hold a root clock gate open, which changes only clock
  power. The root-gate check (``make root-gates``), which watches the gates
  inside the RTL, catches both in every bench run. The other two lose the
  reset of a flip-flop whose source the reset clears. That they cannot change
  a port rests on reading the RTL, and no proof was run.
* The sign-off command's rtl check leaves some compare points to random
  simulation: 105 of 44,499 on each level in run r32, 103 on each level
  in run r31, 106 on each level in run r29, 106 in runs r17 and
  r20, 103 in runs r10 to r14, and 410 in a check of commit fd4758b on
  another machine, so the count depends on the time each proof gets (105 in
  ``og2deq_170``, run r24). ``make
  equivalence``, ``make equivalence-function``, ``make equivalence-eco`` and
  ``make equivalence-170`` prove the netlists equal to the RTL in full.
* The release of ``rst_rd_n`` into its domain is listed with a reason in the
  crossing check and not verified by it. That check judges the structure of
  the crossings only, and it did not search the ``shift`` mode.
* The testbench does not run the ``shift`` mode or the scan ports, and it runs
  the 7.142 and 5.882 ns periods only for the power workloads of
  ``og2deq_eco140`` and ``og2deq_170``.
* Capture timing, ATPG and fault coverage were not run (see Test).
* The power, idle power and IR figures are estimates from the typical corner,
  without glitch power.
* The slow and fast parasitics scale capacitance only. Wire resistance, which
  the kit's corner rules move by 17% and which rises by about a third at
  125 C, is taken at its nominal value, and the flow's extraction takes 2 ohm
  per via cut against 20 ohm in the LEF (specification, Parasitic corners).
