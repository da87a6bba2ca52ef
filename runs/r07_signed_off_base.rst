Base revision signed off
========================

With the RTL of commit 34c4bf9 (run r06) the synthesized netlist was byte for
byte that of run r05, so the layout of r05 stands unchanged. ``signoff run
signoff/og2deq.toml -j 8 --record`` ran whole on it at commit 50cd9c5, in
``func`` and ``shift`` at the slow, typical and fast corners, and took 43
minutes.

::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS og2deq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==========================================
Figure                      Value
==========================  ==========================================
setup slack, 7.407 ns       +1.383 ns (slow, ``func``)
hold slack                  +0.042 ns (fast, ``func``), +0.155 ns slow
clock slew                  63 ps at most (limit 150)
IR drop                     0.073% VDD, 0.090% VSS (ideal supplies)
power, workload             176.1 mW (typical corner)
standard-cell area          1.503 mm2 placed and routed
==========================  ==========================================

The run wrote its 19 main figures to ``runs/signoff.csv``, which later runs
are held to. The report lines are in ``runs/excerpts/r07_signoff_full.txt``.

The project's own scripts on the same layout all passed: the clock report
(2.209 ns insertion delay and 0.429 ns skew for ``clk_rd`` at the slow
corner), the scan shift simulation of all 9 chains (13,584 flops), and the
idle-power ratio, 4.4% (6.56 of 148.8 mW of standard-cell power, typical
corner), measured for the first time on this layout. Their lines are in
``runs/excerpts/r07_clock_report.txt``, ``r07_scan_shift.txt`` and
``r07_idle_power.txt``.

The first whole run of the 140 MHz revision on this layout (from commit
91ab69a, while the bench of commit f95eb8a was being written) passed 27
checks, with +1.118 ns of setup slack at 7.142 ns and +0.042 ns of hold
slack. It failed power and ir, because the workload ran ``clk_rd`` at the
base period, and record, because ``runs/signoff.csv`` had no row for the
revision. Its frozen check stands in the pending list as before. The
revision's configuration now runs the workload at 7.142 ns (commit 88c8901).
