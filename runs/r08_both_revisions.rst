Both revisions with the final bench
===================================

The bench of commit f95eb8a catches three more mutants (22, 31 and 32 of the
r06 draw; see the verification plan, Mutants). Both revisions were then run
whole with it, on the layout of runs r05 and r07.

The 140 MHz revision, ``signoff run signoff/og2deq_eco140.toml -j 8
--record`` at commit 88c8901, passed 29 checks in 53 minutes and ended in
SIGNOFF OPEN. The frozen check cannot run, since ECO round 1 changed nothing
and the command will not compare a layout with itself. It stands in the
pending list as a fault of the command, and ``make eco-budget`` (0 of 83,369
instances touched) stands in. With the workload at 7.142 ns, power and ir
passed. The run added the revision's figures to ``runs/signoff.csv``.

::

   slack setup/func/slow_1p08V_125C : 1.1179 ns (at least 0)
   slack hold/func/fast_1p32V_m40C : 0.041526 ns (at least 0)
   power total : 182.5 mW on the run test=workload +period_ns=7.142, mode func, corner typ_1p20V_25C
   mutants all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   coverage lines : 100 % (at least 90), 1146 of 1146 covered
   coverage branches : 99.099 % (at least 90), 550 of 555 covered
   SIGNOFF OPEN og2deq_eco140 (not signed off): 29 passed; open: frozen

The base revision, ``signoff run signoff/og2deq.toml -j 8`` at commit 8f17e0c,
passed 30 checks in 51 minutes and ended in SIGNOFF PASS. Its record check
held the run's 21 main figures to ``runs/signoff.csv`` (written by run r07) and
passed, and gate simulation passed all 24 runs of the new bench.

::

   slack setup/func/slow_1p08V_125C : 1.3829 ns (at least 0)
   slack hold/func/fast_1p32V_m40C : 0.041526 ns (at least 0)
   PASS  record       21 of 21 items passed
   SIGNOFF PASS og2deq: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================  ====================  ====================
Figure                      Base, 7.407 ns        ECO, 7.142 ns
==========================  ====================  ====================
setup slack                 +1.383 ns             +1.118 ns
hold slack                  +0.042 ns             +0.042 ns
power, workload (typical)   176.1 mW              182.5 mW
mutants, all / control      29 of 30 / 17 of 20   29 of 30 / 17 of 20
lines / branches covered    100% / 99.1%          100% / 99.1%
==========================  ====================  ====================

The four mutants left (9 and 99 hold a root clock gate open, 97 and 106 lose
the reset of a flop whose source the reset clears) cannot be seen at a port;
this rests on reading the RTL, and no proof was run. The uncovered branches
are the saturation of both LMS updates and the reset synchronizer's scan
bypass.

The stricter copy of the kit's antenna deck given in the sign-off command's
notes on closing (section ihp-sg13g2), which the antenna check does not run,
was also run on the final GDS with KLayout (25 minutes) and reported no
marker. The report lines are in ``runs/excerpts/r08_signoff_eco140.txt`` and
``runs/excerpts/r08_signoff_base.txt``.
