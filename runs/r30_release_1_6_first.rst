Release 1.6: empty drain round, first clean-clone sign-off
==========================================================

Release 1.6 changes the intake (commit ``728595d``). A drain with nothing
real inside never set ``drained`` when its padding rotation was the last of a
window, because the window count wrapped from 0 to 15 and held ``settle`` at
0. A read that started while such a drain finished set ``real_seen``, so
after it broke off the next drain armed and padded, 241 rotations where the
wrap came too. The count now stays at 0, and ``real_seen`` clears only when
a drain completes.

Tests before the layouts
------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.5 RTL or model
     - Release 1.6
   * - drain bench, cases 3 to 5, 3 lanes
     - BENCH FAIL, 8 errors (``drained`` never seen in round 16, 0x9 after
       the broken read, 0xD after the drain command, 1 and 241 padding
       rotations)
     - BENCH PASS
   * - the same, 4 lanes
     - BENCH FAIL, 8 errors
     - BENCH PASS
   * - model tests of the two cases
     - both fail (a refused start 321 cycles after an empty drain, and a
       drain that arms with no real rotation)
     - 20 of 20 pass
   * - ``make unit``
     -
     - UNIT TESTS PASS (123 s)

``make_cases --check`` and ``make_tb_cases --check`` found every committed
case unchanged.

Empty drain round
-----------------

The first version of ``flow/eco_drain_empty.tcl`` rebuilt the old stop from
the old next state of ``armed``. That net arrives at 7.29 ns on the base, and
the cell that took it was placed about 400 um away, between ``armed`` and
``in_valid``, so the net's driver and that cell took 0.76 and 0.63 ns on its
wire:

.. code-block:: text

   7.292 ^ _110684_/Y (sg13g2_o21ai_1)
   7.919 v eco_empty_moving_nor/Y (sg13g2_nor2_1)
   8.172 v eco_empty_stop_seen_and/X (sg13g2_and3_1)
   8.370 v eco_empty_kept_or/X (sg13g2_a21o_1)
   8.528 v eco_empty_real_seen_next/Y (sg13g2_nor2b_1)
   0.325   slack (MET)

The round cut the base's setup slack from +1.276 to +0.325 ns, and on
``og2deq_170``, where ``real_seen``'s old next state had +0.453 ns, it would
have failed. The kept version needs no stop for ``real_seen``: the new next
state is the old one, through one ``a21o``, or'ed with terms of register
outputs (specification, Empty drain round).

.. list-table::
   :header-rows: 1

   * - Endpoint, base, slow corner
     - Before the round
     - First version
     - Kept version
   * - ``real_seen/D``
     - +1.890 ns
     - +0.325 ns
     - +1.687 ns
   * - ``armed/D``
     - +2.189 ns
     - +1.191 ns
     - +1.979 ns
   * - ``padded/D``
     - +2.318 ns
     - +1.80 ns
     - +1.865 ns
   * - ``windows_left[3]/D``
     - +2.473 ns
     - +2.04 ns
     - +2.096 ns
   * - worst setup slack
     - +1.276 ns
     - +0.325 ns
     - +1.276 ns

On ``og2deq_170`` the endpoints had +0.453 (``real_seen``), +0.850
(``armed``), +0.875 (``padded``) and +0.947 ns (``windows_left[3]``) before
the round, and its worst slack stayed +0.028 ns. ``make
equivalence-function``, ``equivalence-eco`` and ``equivalence-170`` proved
the three netlists equal to the release 1.6 RTL.

Sign-off at commit 1e6a2b8
--------------------------

A clean clone of commit ``1e6a2b8`` with an empty build folder and an empty
``HOME``, under ``env -i`` with ``THREADS=8``, rebuilt the three layouts in
6 min 41 s (DEF files byte for byte the work tree's) and ran ``make signoff
SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` from 22:28
to 23:16:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 24 s
   ERROR equiv        0 of 1 items passed, 24 s
   ERROR gatesim      12 of 13 items passed, 1190 s
   FAIL  parasitics   0 of 3 items passed, 675 s
           fail slow_1p08V_125C: 8 of 84043 loaded nets have no or partial
           parasitics (unrouted or open?): eco_empty_armed_next, ...
   SIGNOFF FAIL og2deq (not signed off): 21 passed; failed: gatesim, equiv,
   rtl, structure, crossings, frozen, power, ir, parasitics, record

The round had named eight of its cells after the nets that they drive. The
database holds both, but a Verilog netlist cannot, and every check that
reads the netlist stopped at ``Cannot add cell `\eco_empty_armed_next'
because a signal with the same name was already created``. The SPEF gave
those nets no parasitics for the same reason, and the record check missed
the power figure. The unit tests, the equivalence proof, the ECO budget
(929 of 83,369, 1.11%), the clock report and the scan shift passed; the idle
power script failed, since its simulation model did not build. The 140 MHz
and 170 MHz part was stopped after its equivalence proof and ECO budget had
passed and within a minute of its sign-off command's start, and the
kit's whole DRC deck, which ran beside it on the work tree's base GDS, was
stopped too.

Fix
---

The cells take a suffix of their function (commit ``2c3035b``), and
``add_cell`` and ``add_net`` in ``flow/eco_common.tcl`` stop on a name that a
net or a cell already has. The first version of the round, run with them,
stops at ``a net is named eco_empty_windows_next_0, so no cell can be``. No
name of the three final netlists is both a cell and a wire, and each
netlist reads without error. The rounds rebuilt with the same figures and
the release 1.1 to 1.4 layouts byte for byte as before. Run r31 signs off
commit ``2c3035b``.

Excerpt: ``excerpts/r30_release_base.txt``.
