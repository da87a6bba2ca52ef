Release 1.2: the functional round on the routed release 1.1 layout
==================================================================

The release 1.2 RTL (commit ``b4420eb``) clips the final lane's LLR to -31
where it enters the reorder buffer and gives ``ID`` revision 2. These runs
were made in the work tree with ``THREADS=8``, first at commit ``ca67348``
and again, after the fanout fix below, at commit ``075c94c``. The figures are the flow's, on
its own extraction, at the slow corner for setup and the fast corner for
hold. Excerpts are in ``excerpts/r16_function_round.txt``.

Release 1.1 rebuilt
-------------------

``make release-1.1`` took the RTL of commit ``c078f7e`` from the history,
ran the unchanged flow under ``build/release_1_1`` and found the DEF byte for
byte that of runs r10 and r14 (SHA-256 ``0be6418a...``). The check was seen
to fail twice. In a clone made with ``git clone --depth 1`` it stopped with
"release 1.1: commit c078f7e is not in this checkout", and with a wrong
reference hash given on the command line it stopped with "the rebuilt
release 1.1 DEF differs from that of runs r10 and r14".

The round
---------

The first try stopped in the sign-off command's netlist reader, because the
round had named each new cell after its output net and a Verilog netlist
holds both in one name space. The cells now end in ``_nor``, ``_or``,
``_nand``, ``_and`` or ``_buf``.

The second try added nine cells and passed every check of its own, but the
first whole sign-off of the base (a clean clone of ``26e7080``) failed
electrical, with 29 checks passed::

   FAIL  electrical   13 of 19 items passed, 734 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_regs.u_cfg.state[1]$_DFFE_PP0P_/Q 9 (at most 8)

The state decoder of the ``ID`` change was a ninth load on ``state[1]``. The
round had not looked at the loads of the registers it taps. It now does, and
where a register output already drives 8 loads it moves the load nearest to
the new logic that is not a scan input to a new ``sg13g2_buf_1``, which also
drives the new cell. Only ``state[1]`` needed one. That run was stopped, and
the fixed round gave::

   eco: round 1 before, extracted: setup WNS 1.319 TNS 0.000, hold WNS 0.029 ns
   eco: eco_u_regs_u_cfg_state_1_buf sg13g2_buf_1 at (276.96, 158.76) um
   eco: 17 fill cells taken out under the new cells
   eco: rewired _064089_/B, _063294_/D, u_regs.u_cfg.cfg_rdata\[0\]$_DFF_PP0_/D, u_regs.u_cfg.cfg_rdata\[1\]$_DFF_PP0_/D
   eco: 31 nets to route again
   eco: round 1 left 0 routing violations, 0 antenna violations
   eco: round 1 after, extracted: setup WNS 1.319 TNS 0.000, hold WNS 0.029 ns
   eco: round 1 touched 10 of 83369 instances (0.012%): 10 added, 0 resized, 0 moved, 0 removed

``signoff run --only electrical`` then passed 19 of 19 items.

The ``nand2`` on ``app[0]`` drives all four copies of write data bit 0, so
one rewired pin carries the clip into every byte. The slowest path through a
new cell ends at ``rob_data_reg[24]`` with 4.74 ns of slack. The paths
through the ``ID`` cells end at ``cfg_rdata`` with 11.07 ns or more in
``clk_cfg`` and 5.68 ns under the crossing's maximum-delay constraint.

Proofs and frozen checks
------------------------

``make equivalence-function`` proved the base netlist equal to the release
1.2 RTL (EQUIVALENT). ``make equivalence-release-1.1`` ran the same proof
against the release 1.1 RTL and its synthesis hints and failed, as it must,
at six compare points and no undecided one:

.. list-table::
   :header-rows: 1

   * - Compare point (next state)
     - Release 1.1 RTL
     - Release 1.2 netlist
   * - ``u_regs.u_cfg.cfg_rdata[0]``
     - 1
     - 0
   * - ``u_regs.u_cfg.cfg_rdata[1]``
     - 0
     - 1
   * - ``g_lane[2].u_lane.u_writer.g_reorder.rob_data_reg`` bits 0, 8, 16 and 24
     - 0
     - 1

These are the register port's read data for ``ID`` and the final lane's
reorder-buffer write data, and nothing else differs.

Both proofs were run on the nine-cell and on the ten-cell netlist with the
same results. ``signoff run --only frozen`` passed 6 of 6 items on each
revision with the nine-cell round. The base and the 140 MHz revision, both
against the release 1.1 DEF, showed 9 cells added and none removed, resized
or moved, with 33 nets rerouted. The ten-cell round was judged by the whole
sign-off of run r17. The
140 MHz check now runs, since its start is no longer byte for byte its final
layout, and the command noted that nothing fails under the pending row, which
was then removed. The 170 MHz revision, against the release 1.2 base DEF,
kept logic, ports, clock tree, pins, pin order and outline.

Timing rounds on the new base
-----------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS before / after
     - TNS after
     - Hold WNS after
     - Touched in the round
     - Against release 1.1
   * - functional, 7.407 ns
     - +1.319 / +1.319 ns
     - 0
     - +0.029 ns
     - 10 added
     - 10 (0.01%)
   * - 140 MHz, 7.142 ns
     - +1.054 / +1.054 ns
     - 0
     - +0.029 ns
     - 0, layout left as it was
     - 10 (0.01%)
   * - 170 MHz, 5.882 ns
     - -0.206 / -0.094 ns
     - -3.564 ns
     - +0.031 ns
     - 1,036 added, 951 resized, 3 moved
     - 2,000 (2.40%)

The table is of the ten-cell round. Release 1.1's 170 MHz round gave
-0.094 ns and -3.576 ns of TNS with 1,984 instances touched, so the new cells
changed the repair only slightly. The
budgets are from ``make eco-budget-function``, ``make eco-budget`` and
``make eco-budget-eco170``. No second 170 MHz round was run, since the round
after release 1.1's round 1 found nothing more to repair (run r11).
