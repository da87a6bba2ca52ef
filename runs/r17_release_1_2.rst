Release 1.2: clean-checkout sign-off of the three revisions
===========================================================

Commit ``075c94c`` carries the functional round with its fanout fix and
every file that the flow and the checks read. It was cloned into an empty
folder beside the work tree, with ``build`` a link to an empty cache folder
and an empty ``HOME``, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` ran there.
It rebuilt release 1.1 from commit ``c078f7e`` (DEF byte for byte that of runs
r10 and r14), ran the functional round, the finishing stage and the 140 MHz
round, and judged the base and the 140 MHz revisions with the sign-off
command and the project's own scripts.

To finish within the working day the run was split once. While the 140 MHz
revision was being judged, ``make eco170-signoff ECO170_SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=3`` was started in the same clone, and ``make signoff`` was
stopped after the 140 MHz revision's own scripts, before it reached the same
target. The two invocations together ran every step of ``make signoff`` once.
Beside them ran the release runs below, the whole DRC deck of run r18 and,
until the memory ran out, a release run of the 170 MHz revision in the work
tree (killed by the kernel's out-of-memory handler, so it gave no verdict).

An earlier clean-checkout run of commit ``26e7080`` failed electrical on
the base revision (a fanout of 9 on ``state[1]``, see run r16) and was
stopped. An attempt before it, at ``4c12068``, stopped because the ECO budget
script had no folder to write to in a clean build and the proof of the base
netlist found no synthesized netlist; both were fixed in the Makefile.

Layouts
-------

The release 1.1 DEF came out byte for byte as in runs r10 and r14. The
functional round, the 140 MHz round and the 170 MHz round gave the round-log
lines of run r16 and the same DEF files as the work tree::

   1,7.407,1.319,0.000,0.029,1.319,0.000,0.029,10,0,0,0,10,83369
   1,7.142,1.054,0.000,0.029,1.054,0.000,0.029,0,0,0,0,0,83379
   1,5.882,-0.206,-19.987,0.029,-0.094,-3.564,0.031,1036,951,3,0,1990,83379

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
     - SIGNOFF PASS, 30 passed
     - +1.383 ns
     - +0.042 ns
     - 176.1 mW
     - ``excerpts/r17_signoff_base.txt``
   * - ``og2deq_eco140``, 7.142 ns
     - SIGNOFF PASS, 30 passed, frozen 6 of 6
     - +1.118 ns
     - +0.042 ns
     - 182.4 mW
     - ``excerpts/r17_signoff_eco140.txt``
   * - ``og2deq_eco170``, 5.882 ns
     - SIGNOFF FAIL, 28 passed, open: slack, failed: faults (disk full);
       faults then passed alone
     - -0.111 ns at 214 endpoints, TNS -4.938 ns
     - +0.043 ns
     - 221.5 mW
     - ``excerpts/r17_signoff_eco170.txt``

lock is N/A in every run, since a clone that stands alone has no locked copy
to compare with. The rtl check left 106 of 44,499 compare points to random
simulation on each revision (103 in runs r10 to r14).

The 170 MHz revision's faults check could not copy the project, because the
disk had filled with the build folders of earlier runs ("[Errno 28] No space
left on device"), and the check failed. The old build folders were deleted,
and ``signoff run signoff/og2deq_eco170.toml --only faults`` in the same
clone then gave PASS, 2 of 2 items (1,390 s). Every other check of that revision passed
except the listed setup miss, so with the rerun its result is that of an
open sign-off on the pending row alone.

The 170 MHz revision's SRAM read paths did not get worse:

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
     - -0.111 ns
     - 214
     - -4.938 ns

The worst path is still ``g_lane[2].u_lane.u_fmb.u_ram/B_DOUT[28]`` into
``b_data[28]``. Since the paths that set the best period are unchanged, the
best period of run r12, 5.993 ns, was not measured again.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``og2deq``
     - ``og2deq_eco140``
     - ``og2deq_eco170``
   * - equivalence of the round's netlist with the release 1.2 RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ECO budget against release 1.1
     - 10 (0.01%)
     - 10 (0.01%)
     - 2,000 (2.40%)
   * - clock report, ``clk_rd`` slow latest / skew
     - 2.209 / 0.429 ns
     - 2.209 / 0.429 ns
     - 2.205 / 0.425 ns
   * - scan shift
     - 9 chains, no mismatch
     - 9 chains, no mismatch
     - 9 chains, no mismatch
   * - idle against workload standard-cell power
     - 6.56 of 148.8 mW (4.4%)
     - 6.76 of 154.3 mW (4.4%)
     - 7.90 of 187.8 mW (4.2%)

The ``clk_cfg`` tree's latest arrival at the slow corner rose from 1.107 to
1.115 ns on the base, with its skew from 0.043 to 0.051 ns, because the
functional round routed nets again beside its wires at the register port.

Release bars
------------

``signoff run signoff/og2deq.toml --release -j 4`` ran in the same clone
once the base revision's figures were recorded, beside the rest of the run:
SIGNOFF PASS, 31 passed, record 21 of 21 (``excerpts/r17_release_base.txt``).
The base revision of release 1.2 passes its release bars.

The 140 MHz revision's release run started in the same clone once its
figures were recorded. It had passed 13 checks, with none failed, when this
record was first written, and 29, with none failed, when it was stopped
unfinished at the end of that working day, so it gives no verdict. Its log
was not kept. Run r20 ran it again on release 1.3.
The 170 MHz revision's release run was started in the work tree and killed
by the kernel's out-of-memory handler after 25 checks had passed, so it
gives no verdict either. Release 1.1's run r14 found that revision failing
its release bars on the open setup item alone.

Recorded figures
----------------

``runs/signoff.csv`` was renewed by the ``--record`` runs. Cell area rose by
110 um2 and wire length by about 770 um on every revision, the synthesized
cell count of ``files.synth`` is now that of the release 1.2 RTL (69,373
against 69,409), and workload power fell by 0.05 mW (0.03%). Setup and hold
slack of the base and 140 MHz revisions did not move.

