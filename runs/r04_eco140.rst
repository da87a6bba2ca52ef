140 MHz revision, ECO round 1
=============================

``make eco`` at commit 354f0f0 ran the first ECO round on the routed 135 MHz
database (``build/final``, run r03). The round reads that database with the
signed-off parasitics of the slow and fast corners, times ``func`` with
``clk_rd`` at 7.142 ns, and repairs only where setup slack is below 0.1 ns,
with every existing cell locked. The round log is ``runs/eco140_rounds.csv``.

::

   eco: round 1 before: setup WNS 0.790 TNS 0.000, hold WNS 0.055 ns
   eco: round 1 after: setup WNS 0.790 TNS 0.000, hold WNS 0.055 ns
   eco: round 1 touched 0 of 83020 instances (0.00%)

The base revision was closed with about 1.15 ns of setup slack at 7.407 ns,
more than the 0.3 ns margin that the plan asked for, so the 0.265 ns taken by
the faster clock leaves 0.79 ns and the round has nothing to repair. Its
netlist was proved equal to the unchanged RTL by the equivalence proof
(EQUIVALENT). The predicted size of the ECO, the count of base endpoints under
0.3 ns of slack at 7.407 ns, was 0 for the same reason.

``signoff run signoff/og2deq_eco140.toml --only timing,layout,decks,logic``
then passed every timing check at 7.142 ns (slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics), layout and LVS. Two items did
not pass:

* frozen could not run, because the ECO layout is byte for byte the base
  layout and the command refuses to compare a layout with itself
  (``frozen.start is the final layout itself``). It stands in the pending list
  as a fault of the command, and the project's ECO budget counter stands in.
* power and ir could not run, for the same bench fault as in run r03.

Report lines are in ``runs/excerpts/r04_signoff_eco140.txt``.
