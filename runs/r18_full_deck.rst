Release 1.2: the kit's whole DRC deck on the base GDS
=====================================================

``signoff run signoff/og2deq_full_deck.toml --only drc -j 1`` (the command of
``make full-deck``, with the extra rules at their default) ran on the release
1.2 base GDS, on one core beside run r17. The GDS was built in the work tree
from the files of commit ``075c94c``. Its DEF is byte for byte that of run
r17's clean clone, and the two GDS files differ only in their date records
(250 of 10,936,630 records, all ``BGNLIB`` and ``BGNSTR`` dates, found by a
record-by-record comparison with a short script outside the repository).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - GDS against the database
     - 0 shapes missing, 0 cells differing
   * - deck
     - 862 rules, 0 markers
   * - the extra rules (maximum rule set)
     - 0 errors, 7,066 s
   * - whole check
     - 8,655 s

The result equals that of release 1.1's GDS in run r13. As there, the density
rules were not run, since the block carries no metal fill, and the SRAMs were
black boxes. An earlier start of the deck, on the nine-cell base that run r16
later replaced, was stopped after about two hours, unfinished, and gave no
result. The 170 MHz GDS of release 1.2 was not run through the whole deck
(``make full-deck-eco170``).
