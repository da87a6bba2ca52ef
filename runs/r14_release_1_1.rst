Release 1.1: clean-checkout sign-off of the three revisions
===========================================================

Commit c078f7e carries the 170 MHz revision's flow, sign-off configuration,
recorded figures and pending row, the last commit before the release that
touches a file that the flow or the checks read. It was cloned into an empty
folder beside the work tree, with ``build`` a link to an empty cache folder
and an empty ``HOME``, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` ran there.
It rebuilt every stage from the committed files, ran the sign-off command on
the three revisions one after the other with the project's own scripts after
each, and ended with exit 0 in 167 minutes, beside the whole DRC deck of run
r13 on two cores and a CI run on a third clone.

Layouts
-------

The base DEF is byte for byte that of runs r05 to r10 and of the work tree's
build. The 140 MHz round again left the layout as it was, and the 170 MHz
round gave the same round log and the same DEF as in run r11::

   1,7.142,1.054,0.000,0.029,1.054,0.000,0.029,0,0,0,0,0,83369
   1,5.882,-0.206,-19.987,0.029,-0.094,-3.576,0.031,1032,949,3,0,1984,83369

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, slow (``func``)
     - Hold, fast
     - Power at the workload
     - Excerpt
   * - ``og2deq``, 7.407 ns
     - SIGNOFF PASS, 29 passed
     - +1.383 ns
     - +0.042 ns
     - 176.1 mW
     - ``runs/excerpts/r14_signoff_base.txt``
   * - ``og2deq_eco140``, 7.142 ns
     - SIGNOFF OPEN, 29 passed, open: frozen
     - +1.118 ns
     - +0.042 ns
     - 182.5 mW
     - ``runs/excerpts/r14_signoff_eco140.txt``
   * - ``og2deq_eco170``, 5.882 ns
     - SIGNOFF OPEN, 29 passed, open: slack
     - -0.111 ns
     - +0.043 ns
     - 221.5 mW
     - ``runs/excerpts/r14_signoff_eco170.txt``

Each run wrote its figures to ``runs/signoff.csv`` with ``--record``, and the
file came out unchanged, so the 135 and 140 MHz revisions' recorded figures
are those of release 1.0 and the 170 MHz revision's those of run r12. The
140 MHz revision's frozen check stopped again on the database schema (the
'tool:' row), and the 170 MHz revision's open item is the setup miss of its
SRAM read paths (214 endpoints, -0.11073 ns), as in run r12. In all three the
rtl check left 103 of 44,499 compare points to random runs.

Own scripts
-----------

``runs/excerpts/r14_own_scripts.txt``:

.. list-table::
   :header-rows: 1

   * - Script
     - 135 MHz
     - 140 MHz
     - 170 MHz
   * - clock report, ``clk_rd`` insertion / skew at the slow corner
     - 2.209 / 0.429 ns, PASS
     - 2.209 / 0.429 ns, PASS
     - 2.205 / 0.425 ns, PASS
   * - scan shift
     - 9 chains, 13,584 flip-flops, no mismatch
     - the same
     - the same
   * - idle power, standard cells, typical corner
     - 6.564 of 148.839 mW, 4.4%
     - 6.754 of 154.307 mW, 4.4%
     - 7.900 of 187.833 mW, 4.2%
   * - equivalence of the round's netlist with the RTL
     -
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - ECO budget
     -
     - 0 of 83,369
     - 1,984 of 83,369 (2.38%)

Release bars
------------

``signoff run signoff/og2deq_eco170.toml --release -j 12`` then ran on the
same build (29 minutes, ``runs/excerpts/r14_release_eco170.txt``): SIGNOFF
FAIL, 30 checks passed, failed: slack. A release allows nothing open, so the
pending row of the SRAM read paths fails it, and that is the only bar that
the revision misses. The record check held all 21 figures of the revision to
``runs/signoff.csv``. As at every release of over 10,000 cells, the command
left the extra DRC rules out; run r13 ran them. ::

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.11073 ns (at least 0), ... 214 of 27987 endpoints miss
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL og2deq_eco170 (not signed off): 30 passed; failed: slack

Views
-----

``make views`` on the same build wrote the three sets into ``build/views/``,
each ``og2deq_func.sdc`` with its own ``clk_rd`` period (7.4070, 7.1420 and
5.8820 ns), the check in the Makefile passing for each. Each set's Liberty
views were written from its own ``func`` constraints.

CI
--

A clean clone of commit 3ed7689 ran ``.ci/run`` with an empty ``HOME``,
beside this run: 12 of 12 steps passed in 31 minutes.

Not run here: the whole DRC deck, which is run r13, and the release bars of
the 135 and 140 MHz revisions, whose layouts and recorded figures are those
of release 1.0 (run r10).
