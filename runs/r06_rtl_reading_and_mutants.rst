RTL as Yosys reads it, and the first mutants run
================================================

Run r05 found the workload run failing on the RTL as Yosys reads it, with no
mutant on (decision 266, LLR 22 where the model and Verilator give 23). The
RTL and the RTL written back by Yosys (``read_slang``, ``proc``, ``flatten``,
``opt`` and ``wreduce``, as the mutants check prepares it) were simulated side
by side with waveforms, and their registers were compared by name up to the
first failing decision.

The first register that differed was lane 2's canceller history
(``g_taps.u_lms.history``), at the first update of beam 1. The RTL wrote it as
``history[6*job_beam +: 6] <= ...``. Yosys gives a write to a variable slice
as a shift of the whole vector by the negated index, and writes that back as a
part-select with a negative start (``_7626_[$signed(-6) +: 48]``), which
Verilator reads as zero. So the history of beams 1 to 7 was lost in that form
only, and lanes 2 and 3 adapted their canceller taps from wrong decisions.
Every other variable part-select in the design starts at zero or above.

The write is now one register process a beam, each with a constant slice and
the enable ``job_beam == b`` (commit 34c4bf9). The function is unchanged: the
synthesized netlist is byte for byte the one before (same SHA-256, so the
floorplan and every later stage were not redone), and the equivalence proof
showed the placed netlist equal to the new RTL.

``signoff run signoff/og2deq.toml --only lock,design,bench,mutants,coverage``
then passed bench, coverage and both mutant bars:

==============================  =========================  ==========
Item                            Result                     Bar
==============================  =========================  ==========
bench                           12 of 12 runs              every run
lines                           1,142 of 1,146 (99.7%)     90%
branches                        548 of 555 (98.7%)         90%
mutants, all modules            26 of 30 caught (86.7%)    85%
mutants, control logic          17 of 20 caught (85.0%)    70%
==============================  =========================  ==========

Seven mutants survived: 9 and 99 hold a root clock gate's enable on (lane 3's
sequencer and the equalizer), 22 sticks one bit of lane 1's forward end-state
file, 31 removes the slicer's positive saturation, 32 lets the status holding
register recapture while its acknowledge is up, and 97 and 106 lose the reset
of a reorder-buffer write enable and of a valid flag. The uncovered lines and
branches are the saturation of the cancelled sample and of both LMS updates,
and the reset synchronizer's scan bypass. The report lines are in
``runs/excerpts/r06_mutants.txt``. Mutants and coverage now run in CI with the
bench (``make bench``).
