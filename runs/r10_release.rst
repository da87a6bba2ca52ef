Release 1.0: clean-checkout sign-off of both revisions and the release bars
==========================================================================

Commit 3237499 carries the root-gate check (``make root-gates``), the last
change before the release that touches a file the flow or the checks read.
It was cloned into an empty folder beside the work tree, with ``build`` a
link to an empty cache folder and an empty ``HOME``, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran there. It rebuilt every
stage from the committed files (synthesis to the base GDS in about two
minutes, then ECO round 1 and the 140 MHz views), and ran the
sign-off command and the project's own scripts on both revisions. A second
clean clone of the same commit ran ``.ci/run`` on five cores beside it.

Base revision, 135 MHz
----------------------

``signoff run signoff/og2deq.toml --record -j 8`` ended in SIGNOFF PASS with
29 checks passed, lock included, in 55 minutes
(``runs/excerpts/r10_signoff_base.txt``). Its record check wrote the 19
figures to ``runs/signoff.csv`` without changing that file, so every recorded
figure equals that of runs r07 to r09. ::

   slack setup/func/slow_1p08V_125C : 1.3829 ns (at least 0)
   slack hold/func/fast_1p32V_m40C : 0.041526 ns (at least 0)
   ir drop/VSS : 0.090083 % (at most 3)
   goals die_area_um2/max : 4.5117e+06 (at most 4.525e+06)
   SIGNOFF PASS og2deq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the base layout at 7.407 ns, then the 140 MHz
netlist's equivalence proof and ECO budget
(``runs/excerpts/r10_own_scripts.txt``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock-report``
     - ``clk_rd`` insertion delay 2.209 ns, skew 0.429 ns, slew 0.158 ns at the slow corner, PASS
   * - ``make scan-shift``
     - 9 chains, 13,584 flip-flops, no mismatch, PASS
   * - ``make idle-power``
     - 6.564 mW idle against 148.839 mW under the workload, 4.4%, PASS
   * - ``make equivalence-eco``
     - the 140 MHz netlist equal to the RTL
   * - ``make eco-budget``
     - 0 of 83,369 instances touched, PASS

The idle-power script's workload total is 231.8 mW over the steady window of
8,615 to 107,684 ns, that is 22,960 nJ, and the sign-off command's 176.1 mW
is 22,894 nJ over the whole 129,994 ns of the workload run. The two agree
within 0.3%, so the difference between the figures is the averaging window.

140 MHz revision
----------------

ECO round 1 on the routed base database repaired nothing, as in runs r05 to
r09 (round log, unchanged)::

   1,7.142,1.054,0.000,1.054,0.000,0.029,0,83369

The base DEF and the final netlist are byte for byte those of run r05, and
the 140 MHz DEF is byte for byte the base DEF.

``signoff run signoff/og2deq_eco140.toml --record -j 8`` ended in SIGNOFF
OPEN with 29 checks passed in 53 minutes
(``runs/excerpts/r10_signoff_eco140.txt``). The frozen check alone is open,
and it is the 'tool:' row of ``signoff/pending``::

   OPEN  frozen       0 of 1 items passed
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   slack setup/func/slow_1p08V_125C : 1.1179 ns (at least 0)
   slack hold/func/fast_1p32V_m40C : 0.041526 ns (at least 0)
   power total : 182.5 mW on the run test=workload +period_ns=7.142, mode func, corner typ_1p20V_25C
   goals period_clk_rd_ns : 7.142 (at most 7.142)
   SIGNOFF OPEN og2deq_eco140 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The record check left ``runs/signoff.csv`` unchanged for this revision too.
The own scripts on its layout at 7.142 ns:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock-report-eco``
     - ``clk_rd`` insertion delay 2.209 ns, skew 0.429 ns at the slow corner, PASS
   * - ``make scan-shift-eco``
     - 9 chains, 13,584 flip-flops, no mismatch, PASS
   * - ``make idle-power-eco``
     - 6.754 mW idle against 154.307 mW under the workload, 4.4%, PASS

``make signoff`` ended with exit status 0 after 143 minutes.

Release bars
------------

``signoff run --release`` cannot be combined with ``--record``, so the
release bars ran after ``make signoff``, on the same build, one revision at a
time.

The 135 MHz revision, ``signoff run signoff/og2deq.toml --release -j 8``,
ended in SIGNOFF PASS with 30 checks passed in 48 minutes
(``runs/excerpts/r10_release_base.txt``). Its record check held the 21
recorded figures to ``runs/signoff.csv``, and ``report.json`` gives
``release`` true. The command left out the kit's extra DRC rules, as it does
for a release of over 10,000 cells. ::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS og2deq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   report.json: verdict PASS, release True

The 140 MHz revision, ``signoff run signoff/og2deq_eco140.toml --release
-j 8``, passed 30 checks in 43 minutes, record included, and ended in
SIGNOFF FAIL (exit 1) on the frozen check alone
(``runs/excerpts/r10_release_eco140.txt``). A release allows nothing open,
so the 'tool:' row that makes the revision OPEN in an ordinary run fails the
release. That is the one failing bar, and the row in ``signoff/pending`` says
so. ::

   ERROR frozen       0 of 1 items passed
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL og2deq_eco140 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

Views
-----

``make views`` then collected both sets of views from that build into
``build/views/og2deq/`` and ``build/views/og2deq_eco140/``, each with its
``SHA256SUMS`` and each ``func`` constraint file checked for its own
``clk_rd`` period (7.407 and 7.142 ns).

CI
--

``.ci/run`` on the second clean clone passed 12 of 12 steps in 35 minutes on
five cores, including the new ``root-gates`` (12 of 12 bench runs) and
``root-gates-selftest`` (3 of 3 bad inputs caught) steps.

Not run
-------

The kit's extra DRC rules and the density rules, as in every earlier run.
