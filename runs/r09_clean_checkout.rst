Clean-checkout rebuild, the 140 MHz revision's own scripts and the root-gate check
==================================================================================

The repository was cloned at commit dc1f79f into an empty folder, and
``make final eco THREADS=8`` rebuilt every stage from the committed files:
synthesis, floorplan, scan swap, power grid, placement, scan stitching, clock
tree, routing, the finished views of both revisions and ECO round 1. The whole
flow took about ten minutes. The base DEF and the final netlist are byte for
byte those of run r05, which runs r07 and r08 signed off, and the 140 MHz
revision's DEF is byte for byte the base DEF. The round log that ``make eco``
wrote is committed as ``runs/eco140_rounds.csv`` (``make round-log``)::

   round,period_ns,setup_wns_before_ns,setup_tns_before_ns,setup_wns_after_ns,setup_tns_after_ns,hold_wns_after_ns,touched,base_instances
   1,7.142,1.054,0.000,1.054,0.000,0.029,0,83369

``signoff run signoff/og2deq.toml --record -j 8`` then ran whole on that
build and ended in SIGNOFF PASS with 28 checks passed in 44 minutes
(``runs/excerpts/r09_signoff_base.txt``). Lock is not applicable in a clone
outside the work tree, and the record check wrote its 19 figures to
``runs/signoff.csv`` without a change to that file. ``--record`` and
``--release`` cannot be combined ("CI and releases compare figures with the
record; write it in a run of your own"), and no release run followed, nor a
whole run of the 140 MHz revision on this build.

.. list-table::
   :header-rows: 1

   * - Figure, base revision
     - Run r08
     - Run r09
   * - setup slack, slow corner, ``func``
     - +1.383 ns
     - +1.383 ns
   * - hold slack, fast corner
     - +0.042 ns
     - +0.042 ns
   * - mutants, all / control
     - 96.7% / 85%
     - 96.7% / 85%
   * - static IR drop
     - 0.090%
     - 0.090%
   * - die area
     - 4,511,731 um2
     - 4,511,731 um2 (goal 4,500,000 to 4,525,000)
   * - logic cells
     - 65,547
     - 65,547

The project's own scripts then ran on the 140 MHz layout at its own period
for the first time (``runs/excerpts/r09_eco140_own_scripts.txt`` and
``runs/excerpts/r09_eco140_clock_report.txt``). ``make views`` collected the
views of both revisions and checked that each ``func`` constraint file gives
its own ``clk_rd`` period.

.. list-table::
   :header-rows: 1

   * - Script, 140 MHz layout
     - Result
   * - ``make clock-report-eco``
     - ``clk_rd`` insertion delay 2.209 ns, skew 0.429 ns, clock slew 0.158 ns at the slow corner, PASS
   * - ``make scan-shift-eco``
     - 9 chains, 13,584 flip-flops, no mismatch, PASS
   * - ``make idle-power-eco``
     - 6.754 mW idle against 154.307 mW under the workload at 7.142 ns, 4.4%, PASS

The frozen check of the 140 MHz revision now names the database that round 1
starts from, ``build/final/og2deq.odb``, and keeps ``ports``,
``clock_tree`` and ``pin_order`` as well. The command cannot read that
database::

   OPEN  frozen       0 of 1 items passed, 54 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

It stays in ``signoff/pending`` as a fault of the command, with the exact
message, and ``make eco-budget`` stands in.

Root-gate check
---------------

A check that each root clock gate's enable falls within a stated number of
cycles after its unit comes to rest was written into the bench as a checker
bound to the kit's clock-gate cell, since the bench sees only ports. The
bench and coverage checks passed with it (16 of 16 runs), but the command's
design check rejects it::

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/og2deq_tb.sv:2266 bind sg13g2_slgcp_1

The change was therefore not committed, and mutants 9 and 99 still survive.
A port-only bench cannot see a root gate's enable, so the check needs another
form, such as one of the project's own scripts on the RTL. It is open.
