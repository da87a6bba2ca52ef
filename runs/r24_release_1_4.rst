Release 1.4: clean-checkout sign-off of the three levels
========================================================

Commit ``238bb7c`` carries the level ``og2deq_170`` with its clock plan,
configuration and make targets, and every file that the flow and the
sign-off command read. It was cloned twice into empty folders beside the
work tree, each with ``build`` a link to an empty cache folder and an empty
``HOME``, and every command ran under ``env -i`` with ``THREADS=8``.

- Clone 2: ``make og2deq-170``, then ``make signoff SIGNOFF_REVISIONS=170
  SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` (20:03 to 21:21), which also
  rebuilt the base layout that ``make signoff`` depends on.
- Clone 1: ``make final eco``, then, once clone 2's sign-off had ended,
  ``make signoff SIGNOFF_REVISIONS="base eco140" SIGNOFF_FLAGS=--record
  SIGNOFF_JOBS=6`` (from 21:21), which ran the unit tests, the base revision
  and the 140 MHz revision.

Beside them ran the whole DRC deck on clone 2's ``og2deq_170`` GDS (run r25).
Then ``signoff run --release`` ran on each level in the clone that had
recorded it.

Layouts
-------

Clone 1 rebuilt release 1.1 from commit ``c078f7e`` and the release 1.2 base,
each byte for byte as before, and then the base and 140 MHz layouts, whose
DEF files are byte for byte those of run r20 (SHA-256 ``944a4db9...`` for
both, since the 140 MHz round changes nothing). Their GDS files differ from
run r20's in 1,500 bytes of the same 103,834,624, the creation dates that
the GDS records carry.

Clone 2's ``og2deq_170`` DEF is byte for byte that of the work tree's trial 4
(run r23, SHA-256 ``425ef3b8...``). Its spare round gave the line::

   1,5.882,0.028,0.000,0.061,0.028,0.000,0.061,896,0,0,0,896,84418

and no logic cell more than 251.3 um from a cluster.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow (``func``)
     - Hold, fast
     - Power at the workload
     - IR drop, ``VDD`` / ``VSS``
   * - ``og2deq``, 7.407 ns
     - SIGNOFF PASS, 30 passed
     - +1.383 ns
     - +0.041 ns
     - 176.1 mW
     - 0.073% / 0.090%
   * - ``og2deq_eco140``, 7.142 ns
     - SIGNOFF PASS, 30 passed, frozen 7 of 7
     - +1.118 ns
     - +0.041 ns
     - 182.5 mW
     - 0.076% / 0.093%
   * - ``og2deq_170``, 5.882 ns
     - SIGNOFF PASS, 29 passed (frozen N/A: nothing is frozen)
     - +0.025 ns
     - +0.065 ns
     - 221.7 mW
     - 0.095% / 0.092%

lock is N/A in every run, since a clone that stands alone has no locked copy
to compare with; rebuilt and levels are N/A as before, and record wrote 19
figures of each level to ``runs/signoff.csv``. On every level the bench
passed 16 of 16 items, gate simulation 24 of 24, coverage 100% of lines and
99.1% of branches, the mutant check 29 of 30 and 17 of 20 with survivors 9,
97, 99 and 106, and the faults check 2 of 2. The rtl check left 106 of 44,499
compare points to random simulation on the base and the 140 MHz revision,
and 105 on ``og2deq_170``. IR drop on the 140 MHz revision was 0.076% on
``VDD`` and 0.093% on ``VSS``, its frozen check passed 7 of 7 with the
spare exception, and its figures are those of run r20 at 7.142 ns.

The worst setup path of ``og2deq_170`` is lane 2's forward-metric a read,
``g_lane[1].u_lane.u_fma.u_ram/B_DOUT[22]`` into ``b_data[22]`` (+0.025 ns),
and its worst hold path an address into lane 2's window buffer,
``nwb_addr_reg[2]`` of lane 1's writer into ``g_lane[1].u_lane.u_wb.u_ram/A_ADDR[2]``
(+0.065 ns at the fast corner). Its clock check found 0.062 ns of skew among
the 23 ``clk_rd`` port registers at the slow corner, mean 1.794 ns, and
clock slew at the registers' pins of 61.7 ps at most at the typical corner.
The size check counted 66,350 cells without buffers and ties (97,500 at
most).

Excerpts: ``excerpts/r24_signoff_base.txt``, ``excerpts/r24_signoff_eco140.txt``
and ``excerpts/r24_signoff_170.txt``.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``og2deq``
     - ``og2deq_eco140``
     - ``og2deq_170``
   * - unit tests (``make unit``)
     - all pass
     -
     -
   * - equivalence of the level's netlist with the release 1.2 RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ECO budget against release 1.1
     - 906 (1.09%)
     - 906 (1.09%)
     - not an ECO
   * - spare count (``make spare-count-170``)
     -
     -
     - 896 in 56 clusters of 16, 85,314 instances
   * - clock report, ``clk_rd`` slow latest / skew
     - 2.209 / 0.429 ns, PASS
     - 2.209 / 0.429 ns, PASS
     - 2.010 / 0.531 ns, PASS
   * - scan shift
     - SCAN PASS, 9 chains
     - SCAN PASS, 9 chains
     - SCAN PASS, 9 chains
   * - idle power against the workload, typical corner
     - 4.4% (6.56 of 148.8 mW)
     - 4.4% (6.76 of 154.3 mW)
     - 4.0% (7.56 of 188.2 mW)

The spare count was seen to fail once, on a copy of the ``og2deq_170`` DEF
with one spare cell taken out ("cluster 7: no nor4", ``SPARE COUNT FAIL``).

SRAM ports of ``og2deq_170``
----------------------------

``make sram-ports-170`` is not in commit ``238bb7c``. It ran afterwards, with
the script of commit ``a48fa13``, on clone 2's final DEF and the sign-off
run's own parasitics, and wrote ``runs/og2deq_170_sram_ports.csv``. Worst
figure on each kind of port (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst read slack
     - Worst onward slack of the read registers
     - Worst input setup slack
     - Worst input hold slack, fast
   * - 14 read ports
     - +0.025 ns (lane 2 forward-metric a, B)
     - +0.092 ns (lane 3 forward-metric a, B)
     - 2.297 ns (lane 2 forward-metric a, B)
     - +0.072 ns (soft-symbol store 2, A)
   * - 10 write-only ports
     -
     -
     - 2.688 ns (lane 2 forward-metric a, A)
     - +0.065 ns (lane 2 window buffer, A)

The specification (Clocking, SRAM read ports at 170 MHz) gives every port.

Release bars
------------

Each ran in the clone that had recorded the level's figures, after its
record run: the base's from 22:23 to 23:24 and the 140 MHz revision's from
23:39 to 00:31 in clone 1, and ``og2deq_170``'s from 21:43 to 22:49 in clone
2.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - Excerpt
   * - ``og2deq``
     - ``signoff run signoff/og2deq.toml --release -j 5``
     - SIGNOFF PASS, 31 passed, record 21 of 21
     - ``excerpts/r24_release_base.txt``
   * - ``og2deq_eco140``
     - ``signoff run signoff/og2deq_eco140.toml --release -j 8``
     - SIGNOFF PASS, 31 passed, record 21 of 21
     - ``excerpts/r24_release_eco140.txt``
   * - ``og2deq_170``
     - ``signoff run signoff/og2deq_170.toml --release -j 5``
     - SIGNOFF PASS, 30 passed (frozen N/A), record 21 of 21
     - ``excerpts/r24_release_170.txt``

Every level passes its release bars, and nothing is pending.

Recorded figures
----------------

``runs/signoff.csv`` holds the figures of this run. The record runs of the
base and 140 MHz revisions wrote the same 19 figures each as run r20, and
``og2deq_170``'s 19 figures were added: against the 170 MHz ECO revision of
run r20, whose rows stay as release 1.3's, cell area is 1,527,280 um2
(+1,390 um2), wire length 4,786,910 um (+2.4%), workload power 221.7 mW
(+0.2 mW) and synthesized cells 69,935 (+562), with setup slack +0.025 ns
against -0.111 ns and hold slack +0.065 ns against +0.043 ns.
