Release 1.5: first clean-clone sign-off, cut short
==================================================

Commit ``18ad31f`` was cloned into an empty folder beside the work tree, with
``build`` a link to an empty cache folder and an empty ``HOME``, and every
command ran under ``env -i`` with ``THREADS=8``.

- ``make final eco og2deq-170`` rebuilt the three layouts in 7 min 42 s.
  The base and 140 MHz DEF files (SHA-256 ``52575e88...`` for both) and the
  ``og2deq_170`` DEF (``8acc645d...``) came out byte for byte as in the work
  tree (run r27).
- ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` then ran the unit
  tests, the base revision, the 140 MHz revision and ``og2deq_170``, one
  after the other.

Beside it ran the kit's whole DRC deck on the work tree's base GDS
(``make full-deck``), and for a while the same deck on the ``og2deq_170``
GDS, which was stopped by hand to free memory.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
   * - ``og2deq``
     - SIGNOFF PASS with the release bars, 31 passed (lock, rebuilt and
       levels N/A), record 21 of 21; setup +1.329 ns at the slow corner
       (``in_beam[0]`` to ``rot_count[31]``), hold +0.041 ns at the fast
       corner, 176.08 mW at the workload, IR drop 0.090% on the worse
       rail, 69,532 cells from synthesis (65,562 without buffers and ties).
       The unit tests, the equivalence proof, the ECO budget (911 of
       83,369), the clock report (2.209 / 0.429 ns, PASS), the scan shift
       (SCAN PASS) and idle power (4.4%, 6.565 of 148.826 mW) passed.
   * - ``og2deq_eco140``
     - no verdict: the sign-off command's run was ended by the kernel's
       out-of-memory killer during its equivalence check, with the two DRC
       decks running beside it. The equivalence proof, the ECO budget, the
       clock report, the scan shift and idle power (4.4%, 6.755 of
       154.293 mW) passed.
   * - ``og2deq_170``
     - no verdict: the equivalence proof and the spare count (896 spares in
       56 clusters, 85,319 instances) passed, and the sign-off command's run
       was still going when the machine was shut down.

The machine's shutdown also ended the whole DRC deck on the base GDS before
it gave a result, and removed the cache folders, so no report of this run is
left and no excerpt is committed. The figures above are those that the run
printed. Run r29 signs off all three levels again from a clean clone.

What this run showed: two whole DRC decks beside a sign-off run do not fit
in the machine's 48 GB. Later runs keep at most one deck beside one sign-off
run, with the deck first in line for the out-of-memory killer.
