Release 1.3: the spare round on the routed release 1.2 base
============================================================

These runs were made in the work tree with ``THREADS=8`` while the spare
round was written, and again at commit ``f518a1a``, which carries the
committed round. The figures are the flow's, on its own extraction, at the
slow corner for setup and the fast corner for hold. The clean-checkout runs
of run r20 gave the same DEF files and round-log lines.

Release 1.2 base rebuilt
------------------------

The functional round's shared steps moved to ``flow/eco_common.tcl``
(commit ``cca4801``). ``make release-1.2`` then rebuilt release 1.1 from
commit ``c078f7e``, ran the functional round and finished it under
``build/release_1_2/final``, and found the DEF byte for byte that of runs r16
and r17 (SHA-256 ``3b75f65f...``), with the round-log line of run r16::

   1,7.407,1.319,0.000,0.029,1.319,0.000,0.029,10,0,0,0,10,83369

With a wrong reference hash given on the command line, the check stopped
with "the rebuilt release 1.2 base DEF differs from that of runs r16 and
r17".

Placement of the clusters
-------------------------

The round fails when a logic cell lies beyond the plan's reach from the
middle of its nearest cluster, and it was seen to fail so: the first try,
with 59 clusters placed by k-means alone (ten steps to the mean of their
cells) against a reach of 231 um, stopped with "a logic cell lies 378.4 um
from the nearest cluster, beyond the plan's reach of 231.0 um". The
farthest cell was the root buffer of the ``clk_cfg`` tree, in the thinly
filled north of the west region, where k-means had drawn the clusters toward
the dense logic.

Trials with the reach check set out of the way, each a whole round to the
routed and extracted layout (the largest distance from a logic cell to the
middle of its nearest cluster, along the routing grid):

.. list-table::
   :header-rows: 1

   * - Clusters
     - Centres
     - Largest distance
   * - 59
     - k-means, ten mean steps
     - 378.4 um
   * - 59
     - farthest-point seeds alone
     - 329.9 um
   * - 59
     - ten mean steps, then two steps to the middle of the diagonal extent
     - 296.5 um
   * - 59
     - ten mean steps, then ten such steps, keeping the best
     - 259.5 um
   * - 59
     - the same with thirty steps
     - 259.5 um
   * - 52
     - the same
     - 281.1 um
   * - 56
     - the same
     - 263.6 um

A step to the middle of the cells' diagonal extent moves each centre to the
point with the least largest distance to its own cells, which the mean does
not. The plan's reach was then derived as 277 um (specification, ECO
revisions, Spare cells), 52 clusters (1% of release 1.1's instances) missed
it, and the committed plan takes 56.

The committed round
-------------------

``make final`` at commit ``f518a1a`` (the same in both clean clones of run
r20)::

   spare: 12 cells and 3 + 1 ties a cluster (24 low and 4 high inputs), 56 clusters, 896 instances
   spare: west       13627 logic cells,  9 clusters
   spare: channel 1  17434 logic cells, 12 clusters
   spare: channel 2  17565 logic cells, 12 clusters
   spare: channel 3  20930 logic cells, 14 clusters
   spare: east       13761 logic cells,  9 clusters
   eco: round 1 before, extracted: setup WNS 1.319 TNS 0.000, hold WNS 0.029 ns
   eco: 1520 fill cells taken out under the new cells
   eco: 224 nets to route again
   eco: round 1 left 0 routing violations, 0 antenna violations
   eco: round 1 after, extracted: setup WNS 1.319 TNS 0.000, hold WNS 0.029 ns
   eco: round 1 touched 896 of 83379 instances (1.075%): 896 added, 0 resized, 0 moved, 0 removed
   spare: 56 clusters of 16 cells, 896 instances; cells lie within 28.8 um of their cluster's middle
   spare: largest distance from a logic cell to the nearest cluster 263.6 um, reach of the plan 277.0 um

In the trial with 52 clusters, and in the first trial, setup slack after the
round read +1.305 ns, 14 ps less, and hold +0.031 ns; with 56 clusters it is
unchanged. The tie nets are short and lie beside the logic, so a tie net
beside a critical net can add a little coupling; the committed round shows
none.

The timing rounds on the new base
---------------------------------

``make eco eco170`` ran the unchanged ``flow/eco.tcl`` on the release 1.3
base. The round-log lines, with the count against release 1.1 last
(``make round-log``)::

   spare round  1,7.407,1.319,0.000,0.029,1.319,0.000,0.029,896,0,0,0,896,83379,906
   140 MHz      1,7.142,1.054,0.000,0.029,1.054,0.000,0.029,0,0,0,0,0,84275,906
   170 MHz      1,5.882,-0.206,-19.993,0.029,-0.094,-3.570,0.031,1034,955,3,0,1992,84275,2898

The 170 MHz round touched 1,992 instances, two more than on release 1.2
(1,990), and left setup at -0.094 ns (TNS -3.570 ns, against -3.564 ns on
release 1.2). The spares took fill sites that the repair's new buffers would
otherwise have used, so a few buffers stand elsewhere.

Proofs and budgets
------------------

``make equivalence-function``, ``make equivalence-eco`` and
``make equivalence-eco170``: each netlist EQUIVALENT to the release 1.2 RTL.
The spare cells drive nothing, and the proof lets off cells that only load a
net. ``make eco-budget-function``: 906 of 83,369 (1.09%); ``make eco-budget``:
906 (1.09%); ``make eco-budget-eco170``: 2,898 (3.48%), each under the 4%
limit.

Sign-off checks on the base
---------------------------

``signoff run signoff/og2deq.toml --only
frozen,equiv,structure,electrical,lvs,placement,routing -j 6`` on the base, in
the work tree before commit ``a6db0f2`` and without its frozen exception,
passed placement,
structure, equiv, electrical (the ties drive at most 8 loads), routing and
lvs, and failed frozen::

   FAIL  frozen       5 of 6 items passed, 213 s
           fail clock_tree: 56 changes: spare_c00_flop (added), spare_c01_flop (added), spare_c02_flop (added), spare_c03_flop (added), spare_c04_flop (added) and 51 more

The check counts each spare flip-flop as an added clock sink, although its
clock pin is tied low. The base and 140 MHz configurations now except the
spares by the name ``spare_*`` alone, with that reason, and keep every item
of their keep lists. ``--only frozen`` then passed 7 of 7 items on the base,
and 6 of 6 on the 170 MHz revision, whose start is the release 1.3 base.

Picture
-------

``make picture-spares`` draws ``doc/layout_spares.png``: the placed cells of
the base with the 896 spare cells in the highlight colour. No cluster stands
over an SRAM or in its keep-out.
