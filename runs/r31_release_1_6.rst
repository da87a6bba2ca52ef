Release 1.6: clean-clone sign-off of the three levels
=====================================================

Commit ``2c3035b`` was cloned into an empty folder beside the work tree,
with ``build`` a link to an empty cache folder and an empty ``HOME``, and
every command ran under ``env -i`` with ``THREADS=8``. It is run r30's
commit with the empty drain round's cells renamed and the name check of
``flow/eco_common.tcl`` (run r30).

- ``make final eco og2deq-170`` rebuilt the three layouts in 8 min 38 s.
  Release 1.1, the release 1.2 base, the release 1.3 base and release 1.4's
  ``og2deq_170`` came out byte for byte as before, and the finished DEF
  files are byte for byte those of the work tree.
- ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--release
  SIGNOFF_JOBS=14`` (23:43 to 01:11, 88 min with the unit tests and own
  scripts), then ``make signoff SIGNOFF_REVISIONS="eco140 170"
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``, whose 140 MHz part ran from
  01:11 to 02:33 (its sign-off command until 02:15). It was stopped as its
  170 MHz part began, since that part was already running in a second clean
  clone of the same commit: its layouts were rebuilt from 01:57 to 02:04
  (DEF files byte for byte the first clone's), and ``make signoff
  SIGNOFF_REVISIONS=170 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` started at
  02:15, once the 140 MHz sign-off command had ended, and ran until
  03:24 for its sign-off command and until 03:45 with its own scripts. One sign-off command ran at a time.

Beside them, the kit's whole DRC deck ran on the work tree's base GDS
(``make full-deck``), whose DEF is byte for byte the clone's, first in line
for the out-of-memory killer, the clean-clone CI of commit ``5f135e6`` ran
beside the 140 MHz part, and the idle power script ran on the work tree's
``og2deq_170`` (byte for byte the clone's) beside the 170 MHz part, to have
its figure early: 7.563 of 188.189 mW, 4.0%.

Sign-off with the release bars
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow (``func``)
     - Hold, fast
     - Power at the workload
     - IR drop, ``VDD`` / ``VSS``
   * - ``og2deq``, 7.407 ns
     - SIGNOFF PASS, 31 passed, frozen 7 of 7, record 21 of 21
     - +1.329 ns
     - +0.041 ns
     - 176.1 mW
     - 0.073% / 0.090%
   * - ``og2deq_eco140``, 7.142 ns
     - SIGNOFF PASS, 31 passed, frozen 7 of 7, record 21 of 21
     - +1.064 ns
     - +0.041 ns
     - 182.5 mW
     - 0.076% / 0.093%
   * - ``og2deq_170``, 5.882 ns
     - SIGNOFF PASS, 30 passed (frozen N/A: nothing is frozen), record 21
       of 21
     - +0.025 ns
     - +0.065 ns
     - 221.7 mW
     - 0.095% / 0.092%

lock is N/A in every run, since a clone that stands alone has no locked copy
to compare with, and rebuilt and levels are N/A as before. On every level the
bench passed 16 of 16 items, gate simulation 24 of 24, coverage 100% of lines
and 99.1% of branches, the mutant check 29 of 30 and 17 of 20 with survivors
9, 97, 99 and 106, and the faults check 2 of 2. The rtl check left 103 of
44,499 compare points to random simulation on each level, and proved the
rest. The record check found every level's figures within 2% of run r24's in
``runs/signoff.csv``, which this run did not write.

The worst setup path of the base runs from ``u_intake.in_beam[0]`` to
``u_intake.rot_count[31]`` (+1.329 ns), as in run r29, and the worst hold
path at the fast corner from lane 2's forward metrics into its forward-metric
a SRAM (``metrics[6]`` to the macro, +0.041 ns). The empty drain round's
cells are on neither. The 140 MHz revision's worst setup slack is
+1.064 ns and its hold +0.041 ns. ``og2deq_170``'s worst paths are those of
runs r24 and r29: a forward-metric a read of lane 2 (the macro's ``B_DOUT``
into ``b_data[22]``, +0.025 ns) and an address from lane 1's writer into
lane 2's window buffer (``nwb_addr_reg[2]``, +0.065 ns at the fast corner).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``og2deq``
     - ``og2deq_eco140``
     - ``og2deq_170``
   * - unit tests (``make unit``)
     - UNIT TESTS PASS, 20 of 20 front runs
     -
     -
   * - equivalence to the release 1.6 RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ECO budget against release 1.1
     - 929 of 83,369 (1.11%)
     - 929 of 83,369 (1.11%)
     - not an ECO
   * - clock report, ``clk_rd`` slow: latest / skew
     - 2.209 / 0.429 ns, PASS
     - 2.209 / 0.429 ns, PASS
     - 2.010 / 0.531 ns, PASS
   * - scan shift
     - 9 chains, 13,584 flops, no mismatch
     - 9 chains, 13,584 flops, no mismatch
     - 9 chains, 13,584 flops, no mismatch
   * - idle power against the workload
     - 6.565 of 148.829 mW, 4.4%
     - 6.756 of 154.297 mW, 4.4%
     - 7.563 of 188.189 mW, 4.0%

``og2deq_170``'s spare count found 85,337 instances with 896 spares in 56
clusters (SPARE COUNT PASS), and its SRAM port table came out as in run r29,
so ``runs/og2deq_170_sram_ports.csv`` is unchanged. ``make signoff`` ended
with status 0 in both clones. The idle power script's run on the work
tree's ``og2deq_170`` gave the same figure as the clone's.

CI and the whole DRC deck
-------------------------

The clean-clone CI of commit ``5f135e6`` (``.ci/run`` with an empty
``HOME``) passed 13 of 13 steps in 1,165 s, the bench step in 1,161 s,
beside the 140 MHz sign-off. The commits after it change documents and run
records only. The kit's whole DRC deck, extra rules included, found no
marker of its 862 rules and 0 errors of the extra rules on the release 1.6
base GDS in 10,638 s on one core; it was not run on ``og2deq_170``'s GDS.

Nothing failed in this run, and nothing stands in ``signoff/pending``.
``runs/signoff.csv`` still holds run r24's figures, which every level's
figures here lie within (record 21 of 21), and it was not written.

Excerpts: ``excerpts/r31_release_base.txt``, ``excerpts/r31_release_eco140.txt``,
``excerpts/r31_release_170.txt`` and ``excerpts/r31_full_deck_base.txt``.
