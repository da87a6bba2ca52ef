Release 1.7: SRAM rows apart, and the clean-clone sign-off of the three levels
==============================================================================

Cause
-----

The kit's main DRC deck, run by hand on areas cut out of release 1.6's GDS,
found ``NW.b`` and ``M2.b`` markers along the four lines where two SRAM rows
touched (rows 2 and 3 at y = 603.54 um, rows 4 and 5 at y = 1,195.74 um, in
both columns), on all three levels. The macro's N-well and Metal4 reach its
back edge and its Metal2 comes within 0.03 um of it, so two macros back to
back leave 0.01 um of N-well space and 0.06 um of Metal2 space. The sign-off
command takes the kit's SRAMs as black boxes and passed these GDS files, its
whole deck included (runs r29 and r31).

The new macro-edge check (``scripts/macro_edge_drc.py``) cuts a band of
12 um along every SRAM edge out of a GDS, flat with the SRAMs' own layout,
and runs the kit's ``run_drc.py`` with the main and maximal decks on it. On
release 1.6's base GDS, rebuilt from commit ``df2161e`` in the work tree, it
failed in 8 min 10 s at 4 parts::

    macro edges: old: 12 instances of RM_IHPSG13_2P_256x32_c2_bm_bist, bands 207615 um2, 913596 shapes
    macro edges: old: M2.b 4136 markers
    macro edges: old: NW.b 16 markers
    ...
    macro edges: old:   NW.b at (366.630, 603.540) um
    ...
    macro edges: old:   NW.b at (1750.420, 603.540) um
    macro edges: old:   NW.b at (783.130, 1195.740) um
    ...
    MACRO EDGES FAIL: 4152 markers in 2 rules on /var/cache/og2deq/old/base.gds

Two SRAMs placed from the kit's GDS, with the rows' orientations, gave
4 ``NW.b`` and 1,034 ``M2.b`` markers back to back and none at gaps of 0.62,
1.8 and 2 um.

Fix
---

``sram_back_gap`` (2 um, ``flow/settings.tcl``) now stands between the back
edges of rows 2 and 3 and of rows 4 and 5, which holds ``NW.b1`` (1.80 um of
P-well between N-wells of different nets). The channels share the rest of
the height: 316.925 um for channels 1 and 2 and 316.93 um for channel 3,
against 318.26 um before. The floorplan check asks for the gap, and its
self-test keeps the old floorplan as a case that must fail. Every level was
placed, clocked and routed again, and the byte-for-byte references of
release 1.1, the release 1.2 and 1.3 bases and release 1.4's ``og2deq_170``
were replaced by the new layouts' hashes.

.. list-table:: Flow figures before and after, on the flow's extraction
   :header-rows: 1

   * - Layout
     - Release 1.6 (run r31)
     - Release 1.7 (run r32)
   * - release 1.1, 7.407 ns: setup / hold
     - +1.319 / +0.029 ns
     - +1.293 / +0.014 ns
   * - release 1.1 instances
     - 83,369
     - 83,553
   * - base after the four rounds: setup / hold
     - +1.276 / +0.029 ns
     - +1.293 / +0.014 ns
   * - 140 MHz round at 7.142 ns: setup before / after
     - +1.011 / +1.011 ns
     - +1.028 / +1.028 ns
   * - ``og2deq_170`` routed, 5.882 ns: setup / hold
     - +0.028 / +0.061 ns
     - +0.013 / +0.056 ns
   * - spare reach, base / ``og2deq_170``
     - 263.6 / 251.3 um
     - 244.5 / 250.8 um

Every round touched the same number of cells as before (10, 896, 5 and 18,
and nothing at 140 MHz), 929 of release 1.1's 83,553 instances (1.11%).

Run
---

Commit ``1437cf7`` was cloned into an empty folder beside the work tree,
with ``build`` a link to an empty cache folder and an empty ``HOME``, and
every command ran under ``env -i`` with ``THREADS=8``. ``make final eco
og2deq-170`` rebuilt the three layouts from 17:41 to 17:48 (6 min 29 s); every
byte-for-byte guard passed, and the finished DEF files are byte for byte
those of the work tree. A first ``make signoff`` with ``--release --record``
failed at once in its sign-off command (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), and the
run was ended. ``make signoff
SIGNOFF_REVISIONS="base eco140 170" SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14`` then ran the three levels one after the other from 17:52
to 21:07 with the unit tests and own scripts, one sign-off command at a
time (the base's command until 18:33, the 140 MHz revision's from 18:56 to
19:37 and ``og2deq_170``'s from 19:58 to 20:41), and ended with status 0.

.. list-table:: Sign-off with the release bars
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow (``func``)
     - Hold, fast
     - Power at the workload
     - IR drop, ``VDD`` / ``VSS``
   * - ``og2deq``, 7.407 ns
     - SIGNOFF PASS, 31 passed, frozen 7 of 7, record 21 of 21
     - +1.379 ns
     - +0.018 ns
     - 177.4 mW
     - 0.081% / 0.104%
   * - ``og2deq_eco140``, 7.142 ns
     - SIGNOFF PASS, 31 passed, frozen 7 of 7, record 21 of 21
     - +1.114 ns
     - +0.018 ns
     - 183.8 mW
     - 0.084% / 0.108%
   * - ``og2deq_170``, 5.882 ns
     - SIGNOFF PASS, 30 passed (frozen N/A: nothing is frozen), record 21
       of 21
     - +0.005 ns
     - +0.058 ns
     - 222.7 mW
     - 0.101% / 0.082%

lock is N/A in every run, since a clone that stands alone has no locked copy
to compare with, and rebuilt and levels are N/A as before. On every level the
bench passed 16 of 16 items, gate simulation 24 of 24, coverage 100% of lines
and 99.1% of branches, the mutant check 29 of 30 and 17 of 20 with survivors
9, 97, 99 and 106, and the faults check 2 of 2. The rtl check left 105 of
44,499 compare points to random simulation on each level, and proved the
rest. The record check found every level's figures within 2% of run r24's in
``runs/signoff.csv``, which this run did not write. drc passed on every
level, without the extra rules, as at every release over 10,000 cells.

The worst setup path of the base now runs inside the equalizer's FIR
(``u_eq.u_fir.low_s2[0][2]`` to ``acc[20]``, +1.379 ns), and the worst hold
path at the fast corner from lane 3's forward-metric address register into
its forward-metric b SRAM (``fm_addr[0]`` to ``A_ADDR[0]``, +0.018 ns,
against +0.041 ns on release 1.6). The 140 MHz revision has the same paths
at +1.114 and +0.018 ns. ``og2deq_170``'s worst setup path is lane 2's
forward-metric a read (the macro's ``B_DOUT[30]`` into ``b_data[30]``,
+0.005 ns, against +0.025 ns on release 1.6's floorplan), and its worst hold
path at the fast corner an address from lane 3's backward unit into its
forward-metric b SRAM (``fm_addr[0]`` to ``B_ADDR[0]``, +0.058 ns).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``og2deq``
     - ``og2deq_eco140``
     - ``og2deq_170``
   * - unit tests (``make unit``)
     - UNIT TESTS PASS
     -
     -
   * - equivalence to the release 1.6 RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ECO budget against release 1.1
     - 929 of 83,553 (1.11%)
     - 929 of 83,553 (1.11%)
     - not an ECO
   * - clock report, ``clk_rd`` slow: latest / skew
     - 2.139 / 0.381 ns, PASS
     - 2.139 / 0.381 ns, PASS
     - 2.028 / 0.558 ns, PASS
   * - scan shift
     - 9 chains, 13,584 flops, no mismatch
     - 9 chains, 13,584 flops, no mismatch
     - 9 chains, 13,584 flops, no mismatch
   * - idle power against the workload
     - 6.369 of 150.362 mW, 4.2%
     - 6.551 of 155.882 mW, 4.2%
     - 7.561 of 189.334 mW, 4.0%
   * - macro edges
     - MACRO EDGES PASS, 0 markers
     - MACRO EDGES PASS, 0 markers
     - MACRO EDGES PASS, 0 markers

The macro-edge check's self-test passed (4 ``NW.b`` and 1,034 ``M2.b``
markers back to back, none 2 um apart). ``og2deq_170``'s spare count found 85,157
instances with 896 spares in 56 clusters (SPARE COUNT PASS), and its SRAM
port table (``runs/og2deq_170_sram_ports.csv``, written from the clone's
table) gives read slack +0.005 ns or more on the 14 read ports, input setup
slack 1.273 ns or more and fast-corner input hold +0.058 ns or more on all
24.

CI and the whole DRC deck
-------------------------

The clean-clone CI of commit ``1437cf7`` (``.ci/run`` with an empty
``HOME``) passed 13 of 13 steps in 708 s, beside the layout rebuild of the
sign-off clone. The kit's whole DRC deck, extra rules
included, found no marker of its 862 rules and 0 errors of the extra rules
on the release 1.7 base GDS in 7,417 s on one core (the command of ``make
full-deck``, run directly in the work tree beside the base and 140 MHz
sign-offs). Its raw reports, which held the 4,138 ``M2.b`` and 16 ``NW.b1``
items of the touching rows in runs r22 and r25, now hold none. On
``og2deq_170``'s GDS (the command of ``make full-deck-170``, run directly
once the 170 MHz sign-off had begun) it found no marker and 0 errors of the
extra rules in 8,230 s, with empty raw reports.

Nothing failed in this run, and nothing stands in ``signoff/pending``.

Excerpts: ``excerpts/r32_release_base.txt``, ``excerpts/r32_release_eco140.txt``,
``excerpts/r32_release_170.txt``, ``excerpts/r32_macro_edges.txt``,
``excerpts/r32_full_deck_base.txt`` and ``excerpts/r32_full_deck_170.txt``.
