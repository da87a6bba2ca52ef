170 MHz revision: whole sign-off, record and best period
========================================================

The round-1 layout of run r11 (``make eco170`` at commit f6f1c03, the same
layout at 5a16755) was judged by
``signoff run signoff/og2deq_eco170.toml --record -j 12`` in the work tree's
build, beside the whole DRC deck on the base GDS on one core. It took 37
minutes (``runs/excerpts/r12_signoff_eco170.txt``).

Result
------

SIGNOFF OPEN, 29 checks passed, open: slack. The record check wrote the 19
figures of the revision to ``runs/signoff.csv``. ::

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.11073 ns (at least 0), g_lane[2].u_lane.u_fmb.u_ram/B_DOUT[28]
           to g_lane[2].u_lane.u_fmb.b_data[28]$_DFFE_PP_/D; 214 of 27987 endpoints miss, by 4.947 ns in all
   PASS  frozen       6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 103 of 44499 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed
   figures: ... power_mw=221.54 period_ns=5.882 setup_slack_ns=-0.11073 hold_slack_ns=0.043333
   SIGNOFF OPEN og2deq_eco170 (not signed off): 29 passed; open: slack

The frozen check, started from the base DEF, passed all six kept items, so
the round changed only sizes and buffers and left the clock tree, ports, pins
and outline as they were. Hold slack is +0.043 ns at the fast corner, against
+0.042 ns for the base revision, so the round lost none.

A timing session with the command's own slow and fast SPEF files of this run
gave the same figures (-0.111 ns, TNS -4.95 ns, 214 endpoints) and showed that
all 214 failing endpoints are SRAM read registers: lane metric stores 123,
lane window buffers 41, soft-symbol stores 43, reorder buffer 7. The worst
other paths are a lane's canceller product (+0.054 ns) and the equalizer ring
(+0.071 ns).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner at 5.882 ns
     - Start (run r10's extraction of the base layout)
     - After round 1
   * - setup WNS
     - -0.143 ns
     - -0.111 ns
   * - setup TNS
     - -10.83 ns
     - -4.95 ns
   * - failing endpoints
     - 337
     - 214, all SRAM read registers
   * - hold WNS, fast corner
     - +0.041 ns
     - +0.043 ns

Best period
-----------

The same layout was timed at 5.993 ns with
``signoff run signoff/og2deq_eco170.toml -D period=5.993 --only slack``
(its own output folder): setup slack +0.000273 ns, and every timing item
passed. Its only failure was the pending row itself, which has nothing to
cover at that period. 5.993 ns (166.9 MHz) is therefore the best period that
this layout meets, 1.9% above 5.882 ns. The pending row in
``signoff/pending`` gives it with the cause (see the specification, ECO
revisions).

Not run here: the project's own scripts on this layout at 5.882 ns, which run
in the clean-checkout sign-off (run r14). A clock report on the round-1
layout read 2.205 ns of insertion delay and 0.425 ns of skew for ``clk_rd``
at the slow corner.
