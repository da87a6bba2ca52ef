First synthesis and sizing
==========================

The full RTL was synthesized at ``LANES`` = 3 and 4 with ``make synth`` and
``make synth LANES=4`` at commit 1d1cf1c, registers kept under their RTL names
and clock gates inferred.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Without buffers and ties
     - Flip-flops
     - Standard-cell area (um2)
     - SRAM area (um2)
   * - 3
     - 69,453
     - 65,415
     - 13,584
     - 1,184,826
     - 1,155,200
   * - 4
     - 92,828
     - 87,394
     - 17,993
     - 1,576,764
     - 1,540,266

Both counts are about twice the plan's estimates (33,000 and 41,700). 3 is
nearer 32,000 and is kept, and the specification's Sizes section now carries
the counts. The rule of the plan therefore picks 3 lanes and the six-row
floorplan stands.

Cause of the difference. The units keep most of their state in flip-flops:
about 4,200 in a middle lane (LIFO, end-state file, 48 taps of 12 bits and the
metric registers) and 2,350 in the equalizer, whose 16-bit coefficient ring
takes 1,408. Every IHP flip-flop has a reset. Keeping registers under their
names costs about 1.8% (67,430 cells without it, on a scratch run). The
coefficient and tap widths come from the model, where one-LSB steps at the
plan's widths drifted the equalizer into a closed eye (45% wrong decisions on
the workload channel, against 1.7%, 0.10% and 0.07% after lanes 1 to 3 with
the extra fraction bits).

The synthesis estimate met 7.407 ns by 0.04 ns at ``LANES`` = 3. The
synthesized netlist was proved equal to the RTL by the equivalence proof.
