170 MHz revision: the repair path of the ECO script and round 1
================================================================

The 170 MHz revision (``og2deq_eco170``, ``clk_rd`` at 5.882 ns) is reached by
the same ECO script as the 140 MHz revision, on the routed 135 MHz database of
commit fd4758b. That database was rebuilt from the committed files and is
byte for byte that of run r10. The script's repair branch had never run,
since the 140 MHz round found nothing to repair.

Start
-----

Static timing of the start at 5.882 ns, slow corner, on the finished layout's
extracted wires (the flow's extraction, capacitance scaled by 1.12):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS
     - TNS
     - Failing endpoints
     - Hold WNS (fast)
   * - flow extraction
     - -0.206 ns
     - -19.99 ns
     - 369
     - +0.029 ns
   * - the sign-off command's extraction of the same layout (run r10)
     - -0.143 ns
     - -10.83 ns
     - 337
     - +0.041 ns

The failing endpoints by class, flow extraction: equalizer ring 158,
lanes 150 (126 of them SRAM read registers, 21 LMS taps, 3 canceller sums),
soft-symbol stores 38 (all SRAM read registers), equalizer FIR 16, output
reorder buffer 7 (SRAM read registers).

Paths by class
--------------

- Equalizer ring (``u_eq.skip_s4`` to ``u_eq.u_ring.slot[4]``): a ripple
  carry of about 35 levels, mostly ``sg13g2_a22oi_1`` and ``sg13g2_inv_1``
  pairs. The kit has one size of ``a22oi``, ``o21ai`` and ``xor2``, so sizing
  reaches only the inverters, ``nor2``, ``a21o`` and ``a21oi`` in the chain.
  The capture clock is 0.19 ns earlier than the launch clock at the worst
  endpoint. Repair: upsizing where a size exists and buffering the start of
  the chain, whose first AND gate drove 64 fF.
- Lanes, LMS taps and canceller sums: a beam select register
  (``update_beam``) fans out to every tap update, and the canceller's product
  and sum registers meet an adder. Repair: buffering the fanout and sizing.
- Equalizer FIR: adder trees into ``low_s2``, ``high_s2`` and ``acc``.
  Repair: sizing.
- SRAM read paths (lane window buffers and metric stores, soft-symbol stores,
  reorder buffer): the macro's ``B_DOUT`` or ``A_DOUT`` drives the wrapper's
  read register directly. No cell lies on the path, so no repair applies.

The worst SRAM read path (``g_lane[2].u_lane.u_fmb``, bit 28), flow
extraction::

   1.876  ^ g_lane[2].u_lane.u_fmb.u_ram/B_CLK
   5.557    B_DOUT[28] (0.006 pF, slew 0.072 ns; table 5.29 ns, 5% OCV)
   7.433  ^ g_lane[2].u_lane.u_fmb.b_data[28]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
   7.743    capture clock at CLK, -0.200 uncertainty, +0.120 CRPR
  -0.324    library setup time
  -0.094    slack (VIOLATED)

Faults of the repair path and their fixes
-----------------------------------------

Each was seen in a trial round from the start database (each trial takes
under a minute, routing included).

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix in ``flow/eco.tcl``
   * - Repair sized 24 cells and stopped at -0.177 ns after routing
     - With the SPEF files read in, repair took the wires as fixed and made
       only single-cell changes; no buffer was added.
     - Repair runs on the round's own extraction; the start's figures come from
       a session of their own that reads the SPEF files.
   * - Global routing of the changed nets did nothing
     - ``global_route -start_incremental`` and ``-end_incremental`` stood back
       to back after the edits.
     - The incremental route is opened before the repair and closed after the
       wires of every net on a changed cell are removed.
   * - A locked cell can still be resized, and the legalizer then leaves it
       where it is
     - The old script locked every cell before repair.
     - Cells are locked only around ``detailed_placement``, and only those that
       the repair left as they were; added and resized cells are legalized.
   * - Cells moved by the repair itself were not counted
     - Only masters were compared.
     - Added, resized, moved and removed cells are counted against the start,
       and listed in ``roundN_touched.txt``.
   * - The after figures came from a global-route estimate
     - ``estimate_parasitics -global_routing`` after detailed routing.
     - The routed round is extracted, its slow and fast SPEF files are written
       with the corners' capacitance factors, and the figures are read on them.
   * - A round with nothing to repair reported figures without parasitics
       (setup +1.172 ns, hold -0.487 ns at 7.142 ns)
     - The after figures were read in the repair session, which had read no
       parasitics.
     - Such a round keeps the start's figures and SPEF files.
   * - With the repair's defaults, 27 cones of logic were rebuilt, pins swapped,
       1,771 cells sized down and 311 buffers removed: about 4,500 instances
       touched
     - Area recovery and logic rebuilding are on by default.
     - ``-skip_pin_swap -skip_size_down -skip_buffer_removal`` and
       ``-skip_last_gasp``; the frozen logic allows sizes and buffers.
   * - Repair stopped with the ring paths at +0.003 ns (flow) and -0.014 ns
       (the sign-off command's rules)
     - The SRAM read paths kept the worst slack where it was, so further repair
       of the others gained nothing by the repair's measure; and nominal
       extraction reads the ring paths about 0.1 ns better than the slow
       corner.
     - The SRAM read paths are set aside during setup repair, and the margin
       is 0.2 ns.

The trials, each from the start database and routed, figures on the flow's
extraction at 5.882 ns:

.. list-table::
   :header-rows: 1

   * - Repair
     - Added
     - Resized
     - Moved
     - Setup WNS / TNS
     - Worst path outside the SRAM reads
   * - on the read SPEF, margin 0.1 ns
     - 0
     - 24
     - 0
     - -0.177 / -17.27 ns
     - ring, -0.177 ns
   * - extracted, sizes up and buffers, margin 0.1 ns
     - 487
     - 574
     - 126
     - -0.094 / -3.52 ns
     - canceller sum, -0.032 ns
   * - the same, margin 0.2 ns
     - 601
     - 623
     - 93
     - -0.094 / -3.47 ns
     - FIR, +0.003 ns
   * - SRAM reads set aside, margin 0.1 ns
     - 905
     - 1,153
     - 68
     - -0.094 / -3.29 ns
     - ring, -0.002 ns
   * - SRAM reads set aside, margin 0.2 ns (kept)
     - 1,032
     - 949
     - 3
     - -0.094 / -3.58 ns
     - ring, +0.012 ns

A second round on the round-1 database of the second row touched nothing
(repair found no further step), so rounds do not converge past the SRAM read
paths.

Round 1
-------

``make eco170`` runs round 1 (round log ``runs/eco170_rounds.csv``)::

   eco: round 1 before, extracted: setup WNS -0.206 TNS -19.987, hold WNS 0.029 ns
   eco: 3874 nets to route again
   eco: round 1 left 0 routing violations, 0 antenna violations
   eco: round 1 after, extracted: setup WNS -0.094 TNS -3.576, hold WNS 0.031 ns
   eco: round 1 touched 1984 of 83369 instances (2.38%): 1032 added, 949 resized, 3 moved, 0 removed

``make equivalence-eco170`` proved the round's netlist equal to the RTL
(EQUIVALENT, exit 0), and ``make eco-budget-eco170`` counted the same 1,984
instances (2.38%, budget 4%). The sign-off command's frozen check, started from
the base DEF, passed all six kept items (logic, ports, clock tree, pins, pin
order, outline), with placement, structure, grid, macros, antenna and routing
(``signoff run signoff/og2deq_eco170.toml --only
frozen,structure,placement,routing,antenna,macros,grid``).

After round 1 every failing endpoint at 5.882 ns is an SRAM read register
(174 on the flow's extraction: lane window buffers and metric stores 129,
soft-symbol stores 38, reorder buffer 7).

The SRAM read paths
-------------------

Three approaches were weighed against these paths, within the ECO rules:

1. Sizing and buffering (round 1): no cell lies on the path. Round 1 closed
   every other class and left them at -0.094 ns.
2. Other sizes and types of the read register: replacing the worst one by
   ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbp_1`` or ``sg13g2_sdfrbp_2`` in a timing
   session gave -0.094 ns each time.
3. Moving the read registers to the macro pins: with the wire gone, the load
   on ``B_DOUT`` falls from 6 fF to the register's 1.4 fF, and the macro's
   slow-corner table gives 5.277 ns against 5.292 ns (5.541 against 5.556 ns
   with the OCV). With the sharper data edge at the register this gains at
   most 0.03 ns, a third of the miss, so the move was not made.

The clock tree, which would give the read registers a later clock, is frozen.
5.882 ns is therefore out of reach for this layout under the ECO rules; the
best period that it meets is set by these paths (see run r12).
