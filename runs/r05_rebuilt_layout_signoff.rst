Rebuilt layout and the first whole sign-off run
===============================================

After the bench's reset runs from random start states showed lanes 2 and 3
running from random state (their root gates stayed closed during reset, so
nothing behind them was clocked into reset in a simulation that starts with
the reset low), the equalizer's and lanes' root gates were opened during
reset. The layout was rebuilt with ``make final eco`` at commit 073a0c5 on 8
threads, and ``signoff run signoff/og2deq.toml`` ran whole on it, in ``func``
and ``shift`` at the slow, typical and fast corners.

::

   cts: final: clk_rd 13192 sinks, latency 1.846 to 2.218 ns, skew 0.372 ns; registers 2.088 to 2.218 ns
   route: 0 routing violations, 0 antenna violations
   route: clk_rd at 7.407 ns: slow setup WNS   1.403 TNS     0.000, hold WNS   0.128 TNS     0.000 ns
   route: clk_rd at 7.142 ns: slow setup WNS   1.138 TNS     0.000, hold WNS   0.128 TNS     0.000 ns
   eco: round 1 touched 0 of 83369 instances (0.00%)

Result: 28 checks passed, among them bench (12 of 12 runs, 1,000 symbols per
1,000 cycles), coverage, gate simulation of the synthesized and final netlists
from random starts and all ones (24 of 24), equiv, rtl, crossings, slack in
every mode and corner, clocks, electrical, power, ir (ideal supplies over the
TopMetal1 pins), drc (extra rules left out), lvs and goals. Two failed:

* mutants: with no mutant on, the workload run fails on the RTL as Yosys
  reads it (decision 266 of the workload, LLR 22 where the model and
  Verilator give 23). Some construct of the RTL is read differently by Yosys
  and by the simulator. It is not yet found, and it stands in the pending
  list.
* record: ``runs/signoff.csv`` has not been written, because this first whole
  run did not pass.

The project's own scripts on the same layout: the clock report passed
(insertion delay 2.209 ns, skew 0.429 ns at the slow corner,
``runs/excerpts/r05_clock_report.txt``) and the scan shift simulation passed
on all 9 chains (``runs/excerpts/r05_scan_shift.txt``). The idle-power ratio
was measured on the layout of run r03 (4.3%) and not again on this one. The
report lines are in ``runs/excerpts/r05_signoff_full.txt``.
