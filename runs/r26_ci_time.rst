CI time: the bench beside the other steps
=========================================

CI took 2,203 s at the release 1.2 landing and about 1,965 s at release 1.3,
against the 20 minutes that it aims at, and kept the unit tests out for that
reason. Two clean clones timed it, each running ``.ci/run`` in a fresh clone
with an empty build folder and an empty ``HOME``, on 8 of the machine's 15
cores while the layouts and sign-off runs of runs r23 and r24 shared the
machine.

Cause
-----

The ``bench`` step, the sign-off command's lock, design, bench, coverage,
mutant and planted-fault checks, took 1,742 of the 1,867 s at commit
``f77c83e``, and every other step waited for it. Inside it the command gives
each Verilator build 4 jobs, and each build spends about 8 minutes compiling
one large file on one core, so with 8 jobs it built the bench and coverage
benches first and the mutant bench after them. The planted-fault check ran
last and built the bench twice more, about 500 s. It also runs in
``make signoff`` and in the release bars.

Fix
---

The step runs with 12 jobs, so the three builds run at once; the planted
faults left CI for ``make signoff``; and ``make ci`` runs the step beside the
others, which still run one after another, each with its output kept and
printed when it ends. ``make unit`` joined the steps. With a case of
``tb_ctrl`` and the bench's top name broken in a scratch copy, CI printed
``FAIL check-model``, ``FAIL root-gates`` and ``FAIL bench``, ended with
``9 passed, 3 failed`` and exited with status 2.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``bench`` step
     - ``.ci/run`` as a whole
     - Steps
   * - ``f77c83e`` (before)
     - 1,742 s
     - 1,867 s
     - 12 of 12 passed
   * - ``5064f56`` (after)
     - 742 s
     - 745 s
     - 13 of 13 passed

The after run was made on a branch whose ``bench``, ``unit`` and ``ci``
targets and ``.ci/run`` are those of ``5064f56``. The mutant scores (29 of 30 and 17 of 20) and coverage (100% of lines, 99.1%
of branches) came out as before. The per-step times are in the verification
plan (CI). Not checked: CI alone on all 15 cores, as it runs at a landing,
and whether the mutant runs slow down when 12 jobs share 8 cores.

A third clean clone ran ``.ci/run`` at commit ``8135bdf``, the schedule of
``5064f56`` with the 170 MHz grade's make targets and ``og2deq_eco170``
taken out, on all 15 cores beside three sign-off runs of run r24: 13 of 13
steps passed in 675 s, the ``bench`` step in 673 s.
A fourth at commit ``6703b4a``, beside one sign-off run, passed 13 of 13 in
708 s.
