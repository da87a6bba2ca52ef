Release 1.3: the kit's whole DRC deck on the three GDS
======================================================

``signoff run signoff/og2deq_full_deck.toml --only drc -j 1`` (the command of
``make full-deck``, ``make full-deck-eco140`` and ``make full-deck-eco170``,
with the extra rules at their default) ran on the three release 1.3 GDS of
clone 1 of run r20 (commit ``f518a1a``), one core each, beside the sign-off
runs of run r20.

First start
-----------

The three decks were started together as ``make -j3 full-deck
full-deck-eco140 full-deck-eco170`` at 13:10, beside the two sign-off runs.
Each deck's KLayout process grew to 5 to 9 GB, and at 13:29 the machine had
3.8 GB of its 48 GB left. The 170 MHz deck was then stopped by hand, and the
remaining decks were marked to be the first taken by the kernel's
out-of-memory handler. At 13:37 the handler took the 140 MHz deck's KLayout
process, which ended that run with::

   ERROR drc          2 of 3 items passed, 2979 s
           error run: klayout exited with -9: no output; see .../full_deck_eco140/drc/extra.log

Neither stopped run gives a result. Both were started again once memory
allowed, the 140 MHz deck at 14:11 and the 170 MHz deck at 14:22, each by the
command above run directly in the clone, so that no second ``make`` ran in
the checkout beside the sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - GDS
     - GDS against the database
     - Deck (862 rules)
     - Extra rules (maximum rule set)
     - Whole check
   * - ``og2deq``, 7.407 ns
     - 0 shapes missing, 0 cells differing
     - 0 markers
     - 0 errors, 6,634 s
     - 8,256 s
   * - ``og2deq_eco140``, 7.142 ns
     - 0 shapes missing, 0 cells differing
     - 0 markers
     - 0 errors, 6,936 s
     - 8,636 s
   * - ``og2deq_eco170``, 5.882 ns
     - 0 shapes missing, 0 cells differing
     - 0 markers
     - 0 errors, 6,933 s
     - 8,600 s

Each KLayout process peaked at about 8.5 GB. As in runs r13 and r18, the
density rules were not run, since the block carries no metal fill, and the
SRAMs were black boxes. Excerpts: ``excerpts/r22_full_deck_base.txt``,
``excerpts/r22_full_deck_eco140.txt``, ``excerpts/r22_full_deck_eco170.txt``.
