Release 1.3: clean-checkout sign-off of the three revisions
===========================================================

Commit ``f518a1a`` carries the spare round and every file that the flow and
the sign-off command read. It was cloned twice into empty folders beside the
work tree, each with ``build`` a link to an empty cache folder and an empty
``HOME``. Both clones rebuilt release 1.1 from commit ``c078f7e`` (DEF byte
for byte that of runs r10 and r14), the release 1.2 base (DEF byte for byte
that of runs r16 and r17, SHA-256 ``3b75f65f...``), the spare round and both
timing rounds, with the DEF files of the work tree (run r19). Then, side by
side:

- clone 1: ``make signoff SIGNOFF_REVISIONS="base eco140"
  SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=6``, which ran the unit
  tests, the base revision and the 140 MHz revision;
- clone 2: ``make signoff SIGNOFF_REVISIONS=eco170
  ECO170_SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=5``.

Together the two invocations ran every step of ``make signoff`` once. Beside
them ran the whole DRC deck of run r22, whose memory, with two sign-off runs,
came close to the machine's 48 GB twice (see run r22).

Layouts
-------

Round-log lines, with the count against release 1.1 last::

   functional  1,7.407,1.319,0.000,0.029,1.319,0.000,0.029,10,0,0,0,10,83369,10
   spare       1,7.407,1.319,0.000,0.029,1.319,0.000,0.029,896,0,0,0,896,83379,906
   140 MHz     1,7.142,1.054,0.000,0.029,1.054,0.000,0.029,0,0,0,0,0,84275,906
   170 MHz     1,5.882,-0.206,-19.993,0.029,-0.094,-3.570,0.031,1034,955,3,0,1992,84275,2898

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, slow (``func``)
     - Hold, fast
     - Power at the workload
     - Frozen
   * - ``og2deq``, 7.407 ns
     - SIGNOFF PASS, 30 passed
     - +1.383 ns
     - +0.041 ns
     - 176.1 mW
     - 7 of 7; 906 cells added, none moved, resized or removed; the
       exception allowed the 56 spare flip-flops as clock sinks
   * - ``og2deq_eco140``, 7.142 ns
     - SIGNOFF PASS, 30 passed
     - +1.118 ns
     - +0.041 ns
     - 182.5 mW
     - 7 of 7, the same
   * - ``og2deq_eco170``, 5.882 ns
     - SIGNOFF OPEN, 29 passed, open: slack (the listed setup item)
     - -0.111 ns at 213 endpoints, TNS -4.947 ns
     - +0.043 ns
     - 221.5 mW
     - 6 of 6 against the release 1.3 base; 1,034 added, 955 resized, 465
       moved by the command's count

lock is N/A in every run, since a clone that stands alone has no locked copy
to compare with; rebuilt and levels are N/A as before, and record wrote the
19 figures of each revision to ``runs/signoff.csv``. On every revision the
bench passed 16 of 16 items, gate simulation 24 of 24, coverage 100% of lines
and 99.1% of branches, the mutant check 29 of 30 and 17 of 20 with survivors
9, 97, 99 and 106, and the faults check 2 of 2. The rtl check left 106 of
44,499 compare points to random simulation on the base and 170 MHz
revisions, as in run r17. IR drop was 0.090% on the base and 0.115% on the
170 MHz revision.

Excerpts: ``excerpts/r20_signoff_base.txt``, ``excerpts/r20_signoff_eco140.txt``
and ``excerpts/r20_signoff_eco170.txt``.

SRAM read paths at 170 MHz
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Worst setup slack (slow)
     - Failing endpoints
     - TNS
   * - r12
     - release 1.1
     - -0.111 ns
     - 214
     - -4.947 ns
   * - r17
     - release 1.2
     - -0.111 ns (-0.110727)
     - 214
     - -4.938 ns
   * - r20
     - release 1.3
     - -0.111 ns (-0.110733)
     - 213
     - -4.947 ns

The worst path is still ``g_lane[2].u_lane.u_fmb.u_ram/B_DOUT[28]`` into
``b_data[28]``. The worst slack moved by 6 fs and one endpoint fewer
misses, so these paths did not get worse; the total moved by 9 ps, to the
figure of run r12.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``og2deq``
     - ``og2deq_eco140``
     - ``og2deq_eco170``
   * - unit tests (``make unit``)
     - all pass
     -
     -
   * - equivalence of the revision's netlist with the release 1.2 RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ECO budget against release 1.1
     - 906 (1.09%)
     - 906 (1.09%)
     - 2,898 (3.48%)
   * - clock report, ``clk_rd`` slow latest / skew
     - 2.209 / 0.429 ns
     - 2.209 / 0.429 ns
     - 2.205 / 0.425 ns
   * - scan shift, at ``f518a1a``
     - FAIL: 56 spare flip-flops in no chain
     - FAIL, the same
     - FAIL, the same
   * - scan shift, at ``ab60e46`` (run r21)
     - 9 chains, no mismatch, 56 tied spares
     - the same
     - the same
   * - idle against workload standard-cell power
     - 6.56 of 148.8 mW (4.4%)
     - 6.76 of 154.3 mW (4.4%)
     - 7.90 of 187.8 mW (4.2%)

The scan shift script required every scan flip-flop in a chain, and the
spare flip-flops are in none by design, so both ``make signoff`` invocations
ended with an error after their sign-off runs. The script now lets a flop
named by ``--spares`` stay out of the chains if tie cells drive its clock,
scan enable, scan input and data (commit ``ab60e46``), and fails otherwise:
with one spare's clock moved to ``clk_cfg`` in a copy of the netlist it
stopped with "spare flop spare_c00_flop: CLK is not held by a tie cell".
Run r21, a third clean clone of ``ab60e46``, rebuilt the layouts and ran
``make scan-shift scan-shift-eco scan-shift-eco170``: each found 9 chains,
13,584 flops in chains, 13,640 scan flops, 56 of them tied spares out of the
chains, no mismatch, SCAN PASS.

Release bars
------------

Once each revision's figures were recorded, ``signoff run --release`` ran in
the clone that had recorded them, one run at a time at first and then two
side by side, once the decks of run r22 had freed their memory:

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Verdict
     - Excerpt
   * - ``og2deq``
     - ``signoff run signoff/og2deq.toml --release -j 8`` (clone 1, 15:32 to
       16:34)
     - SIGNOFF PASS, 31 passed, record 21 of 21
     - ``excerpts/r20_release_base.txt``
   * - ``og2deq_eco140``
     - ``signoff run signoff/og2deq_eco140.toml --release -j 7`` (clone 1,
       16:30 to 17:25)
     - SIGNOFF PASS, 31 passed, record 21 of 21
     - ``excerpts/r20_release_eco140.txt``
   * - ``og2deq_eco170``
     - ``signoff run signoff/og2deq_eco170.toml --release -j 7`` (clone 2,
       16:40 to 17:37)
     - SIGNOFF FAIL, 30 passed, failed: slack alone (the pending setup item,
       -0.111 ns at 213 endpoints), record 21 of 21
     - ``excerpts/r20_release_eco170.txt``

The base and 140 MHz revisions of release 1.3 pass their release bars. The
170 MHz revision fails them on the listed setup item alone, as release 1.1's
did in run r14.

Recorded figures
----------------

``runs/signoff.csv`` holds the figures of this run (commit ``59a2126``).
On every revision cell area rose by 11,780 um2 (0.78%), the 896 spare cells,
wire length by about 10,000 um (0.21%), the 224 tie nets, and workload power
by 0.01 mW, the spares' leakage. Hold slack moved by -0.05 ps (-0.06 ps at
170 MHz) and setup slack by -0.01 ps. Timed endpoints (81,181) did not move,
since the spare flip-flops have no clock.
