170 MHz grade: the SRAM read-port clock plan
============================================

These runs were made in the work tree with ``THREADS=8`` while
``flow/sram_read_clock.tcl`` was written. Each ran ``make og2deq-170``,
which synthesizes this release's RTL at 5.882 ns, places it, builds the tree
with the plan, routes, adds the spare clusters and finishes the layout. The
synthesis, floorplan and placement were the same in every trial, since only
the clock-tree script changed. Figures are the flow's, on placement estimates
at the clock-tree stage and on its own extraction after routing, unless they
name the sign-off command.

Synthesis and placement
-----------------------

Synthesis at 5.882 ns gave 69,935 cells, 13,584 of them registers, and named
an SRAM read path as its latest, 0.02 ns over the clock by its estimate of
the layout. Placement kept the sample and decision registers beside their
pins and left the channels at 47.6% to 50.0% cell density. The floorplan
stage wrote the base's outline, pins, macros and grid: the final DEF's
``PINS`` and ``SPECIALNETS`` sections are byte for byte those of the base,
and the die area, the twelve SRAMs' places and orientations and the 926 rows
are the same.

Before the plan, the tree gave the registers 1.837 to 1.995 ns and the SRAM
clock pins 1.666 to 1.869 ns (skew 0.329 ns). With the base's taps the read
ports had -0.180 to -0.009 ns of read slack, and the read registers sat at
1.87 to 1.99 ns, so they could come at most 0.12 ns later before they passed
the latest flip-flop.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Plan
     - Clock-tree stage
     - Routed
   * - 1
     - a ``buf_2`` leaf for each read-register net while it stayed 0.08 ns
       under the latest flip-flop; earlier taps down to 0.5 ns before it,
       margin 0.05 ns
     - skew 0.538 ns, read registers up to 2.042 ns; lane 2's window buffer
       took another port's tap net (-0.127 ns) and the reorder buffer had no
       earlier net (-0.090 ns)
     - setup -0.012 ns; skew 0.617 ns, over the limit (clock report FAIL)
   * - 2
     - leaf buffers swapped for stronger cells or taken out when they passed
       the latest flip-flop; taps down to 0.42 ns before it, margin 0.1 ns,
       tap nets of other ports left out
     - skew 0.429 ns, but no earlier net fitted: the tree's levels lie about
       0.15 ns apart, and setup was -0.202 ns
     - not routed
   * - 3
     - each earlier net tried with ``buf_16``, ``buf_8``, ``buf_4`` and
       ``buf_2`` as tap cell, the best read slack kept, taps down to 0.47 ns
       before the latest flip-flop
     - skew 0.490 ns; lane 2's three read ports and the reorder buffer short
       (-0.057 to -0.002 ns)
     - setup -0.016 ns
   * - 4 (commit ``5acf331``)
     - ``buf_1`` and ``dlygate4sd1_1`` added as tap cells, and the gate's own
       output with no tap cell
     - skew 0.490 ns; setup -0.009 ns (lane 2's forward-metric a port)
     - setup +0.020 ns, hold +0.077 ns; skew 0.531 ns (clock report PASS)

Trial 1 showed that routing adds to the skew that the tree stage reports:
the earliest SRAM pin came 0.046 ns earlier and the latest read register
0.033 ns later on extracted wires. The read registers had also passed the
latest flip-flop by 0.047 ns, because legalizing moved their new buffers
after the arrival was judged. The plan therefore judges the buffers again
after legalizing, and holds the tree stage to 0.47 ns, which left 0.531 ns
routed in trial 4.

Trial 2 showed that the taps cannot land between the tree's levels with a
strong buffer alone. Trials 3 and 4 choose the tap cell too, and the gate's
own output without a cell serves the reorder buffer, whose gate output is
the earliest net of its branch. In trial 4 lane 2's forward-metric a and
window buffer B ports stayed under the 0.1 ns margin at the tree stage
(+0.036 and +0.019 ns after repair), since the net above their tap lies
0.16 ns earlier and every cell on it either passed the skew bound or came
later than the tap.

Trial 4 on the sign-off command
-------------------------------

``signoff run signoff/og2deq_170.toml --only slack,electrical`` on trial 4's
layout::

   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        39 of 39 items passed, 110 s
   figures: period_ns=5.882 setup_slack_ns=0.02501 hold_slack_ns=0.064809

Clock-tree stage of trial 4, per read port (late arrivals at the slow corner,
read slack after repair):

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - Base rule: ``A_s`` / read slack (ns)
     - Plan: tap cell, ``A_s`` (ns)
     - Read registers (ns)
     - Read slack (ns)
   * - lane 1 forward-metric a, B
     - 1.704 / -0.158
     - ``buf_4``, 1.535
     - 1.922 to 2.019
     - +0.114
   * - lane 1 forward-metric b, B
     - 1.672 / -0.100
     - ``buf_4``, 1.545
     - 1.905 to 2.009
     - +0.117
   * - lane 1 window buffer, B
     - 1.703 / -0.139
     - ``buf_4``, 1.536
     - 1.905 to 2.019
     - +0.120
   * - lane 2 forward-metric a, B
     - 1.685 / -0.087
     - ``dlygate4sd1_1``, 1.623
     - 1.893 to 1.999
     - -0.009
   * - lane 2 forward-metric b, B
     - 1.683 / -0.084
     - none, 1.572
     - 1.899 to 1.994
     - +0.053
   * - lane 2 window buffer, B
     - 1.672 / -0.083
     - ``dlygate4sd1_1``, 1.599
     - 1.894 to 1.995
     - +0.019
   * - lane 3 forward-metric a, B
     - 1.826 / -0.180
     - ``buf_4``, 1.537
     - 1.905 to 2.011
     - +0.116
   * - lane 3 forward-metric b, B
     - 1.677 / -0.041
     - ``buf_8``, 1.529
     - 1.888 to 1.989
     - +0.090
   * - lane 3 window buffer, B
     - 1.666 / -0.044
     - ``buf_4``, 1.530
     - 1.894 to 1.994
     - +0.115
   * - soft-symbol store 1, A / B
     - 1.724, 1.718 / -0.015, -0.018
     - ``buf_16``, 1.605, 1.606
     - 1.952 to 2.010
     - +0.107, +0.109
   * - soft-symbol store 2, A / B
     - 1.711, 1.708 / -0.009, -0.020
     - ``buf_16``, 1.594, 1.595
     - 1.941 to 1.996
     - +0.113, +0.108
   * - reorder buffer, B
     - 1.680 / -0.090
     - none, 1.575
     - 1.926 to 1.964
     - +0.102

The soft-symbol stores' taps stayed on their gates' outputs with a stronger
cell, and their read registers took the rest. 30 leaf buffers were added in
front of read registers and none was taken out after legalizing. The write
side kept at least 1.887 ns of setup slack at the SRAM inputs and the hold
repair brought every SRAM input to +0.100 ns or more on the estimate.

Unchecked here: the whole sign-off run, the scan shift, idle power and the
full DRC deck, which run r24 and run r25 made on the same layout.
