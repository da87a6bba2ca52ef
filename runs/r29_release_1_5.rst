Release 1.5: clean-clone sign-off of the three levels
=====================================================

Commit ``9cfef82`` was cloned into an empty folder beside the work tree,
with ``build`` a link to an empty cache folder and an empty ``HOME``, and
every command ran under ``env -i`` with ``THREADS=8``. Its flow files are
those of commit ``18ad31f`` (run r28); the commits between change documents,
run records, round logs and the picture only.

- ``make final eco og2deq-170`` rebuilt the three layouts in 6 min 32 s.
  Release 1.1, the release 1.2 base and the release 1.3 base came out byte
  for byte as before, and release 1.4's ``og2deq_170`` byte for byte as in
  run r24. The finished DEF files are byte for byte those of the work tree in
  run r27: SHA-256 ``52575e88...`` for the base and the 140 MHz revision,
  ``8acc645d...`` for ``og2deq_170``.
- ``make signoff SIGNOFF_REVISIONS="eco140 170" SIGNOFF_FLAGS=--release
  SIGNOFF_JOBS=14`` (15:56 to 18:19, 142 min), then ``make signoff
  SIGNOFF_REVISIONS=base SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``
  (18:19 to 19:30, 71 min). One sign-off command ran at a time.

Beside them, the kit's whole DRC deck ran on the work tree's base GDS
(``make full-deck``), whose DEF is byte for byte the clone's, first in line
for the out-of-memory killer, and from 18:34 the same deck on
``og2deq_170``'s GDS.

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
9, 97, 99 and 106, and the faults check 2 of 2. The rtl check left 106 of
44,499 compare points to random simulation on each level, and proved the
rest. The record check found every level's figures within 2% of run r24's in
``runs/signoff.csv``, which this run did not write.

The worst setup path of the base and the 140 MHz revision runs from
``u_intake.in_beam[0]`` to ``u_intake.rot_count[31]`` (+1.329 ns at
7.407 ns, +1.064 ns at 7.142 ns), and the worst hold path at the fast corner from lane 2's forward
metrics into its forward-metric a SRAM (``metrics[6]`` to ``A_DIN[6]``,
+0.041 ns). ``og2deq_170``'s worst paths are those of run
r24: lane 2's forward-metric a read (``B_DOUT[22]`` into ``b_data[22]``,
+0.025 ns) and an address into lane 2's window buffer (``nwb_addr_reg[2]``
into ``A_ADDR[2]``, +0.065 ns at the fast corner). The clock check's port
means at the slow corner are 2.028 ns (``clk_rd``) and 1.069 ns (``clk_cfg``)
on the base and the 140 MHz revision, and 1.794 and 0.780 ns on
``og2deq_170``.

Excerpts: ``excerpts/r29_release_base.txt``,
``excerpts/r29_release_eco140.txt`` and ``excerpts/r29_release_170.txt``.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - ``og2deq``
     - ``og2deq_eco140``
     - ``og2deq_170``
   * - unit tests (``make unit``)
     - UNIT TESTS PASS
     -
     -
   * - equivalence of the level's netlist with the release 1.5 RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - ECO budget against release 1.1
     - 911 (1.09%)
     - 911 (1.09%)
     - not an ECO
   * - spare count (``make spare-count-170``)
     -
     -
     - 896 in 56 clusters of 16, 85,319 instances
   * - clock report, ``clk_rd`` slow latest / skew
     - 2.209 / 0.429 ns, PASS
     - 2.209 / 0.429 ns, PASS
     - 2.010 / 0.531 ns, PASS
   * - scan shift
     - SCAN PASS, 9 chains
     - SCAN PASS, 9 chains
     - SCAN PASS, 9 chains
   * - idle power against the workload, typical corner
     - 4.4% (6.565 of 148.826 mW)
     - 4.4% (6.755 of 154.293 mW)
     - 4.0% (7.562 of 188.186 mW)

The SRAM port table of ``og2deq_170`` (``make sram-ports-170`` on this run's
parasitics) differs from run r24's in two figures, each by 1 ps: the
A-port clock of lane 3's window buffer (1.697 ns) and the earliest read
register clock of soft-symbol store 1's B port (2.031 ns).
``runs/og2deq_170_sram_ports.csv`` now holds this table, with the header that
``make sram-ports-log-170`` writes.

The kit's whole DRC deck
------------------------

``make full-deck`` in the work tree, on the base GDS that the same flow
files wrote from the same DEF, ran the deck's 862 rules and the extra rules
on one core from 15:59 to 18:33 (9,223 s in the sign-off command): no
marker, and 0 errors of the extra rules, whose run took 7,468 s and 8.6 GB.
The 140 MHz revision's DEF is byte for byte the base's, and the deck was not
run on its GDS. Excerpt: ``excerpts/r29_full_deck_base.txt``.

The same deck on release 1.5's ``og2deq_170`` GDS (``make full-deck-170``)
ran from 18:34 to 21:21 in the work tree (9,457 s in the sign-off command):
no marker, and 0 errors of the extra rules (7,530 s, 8.7 GB). Excerpt:
``excerpts/r29_full_deck_170.txt``.

CI
--

``.ci/run`` on a clean clone of commit ``943fae5``, with an empty ``HOME``,
beside the deck on ``og2deq_170``: 13 passed, 0 failed, in 930 s (the
bench step 927 s).
