Release 1.4: the kit's whole DRC deck on the og2deq_170 GDS
===========================================================

``signoff run signoff/og2deq_full_deck.toml -D layout=build/og2deq_170/final
--only drc -j 1``, the command of ``make full-deck-170`` run directly so that
no second ``make`` ran in the checkout, checked the ``og2deq_170`` GDS of
clone 2 of run r24 (commit ``238bb7c``) with the extra rules at their
default, on one core, from 20:08 to 22:22 beside the sign-off runs of run
r24.

.. list-table::
   :header-rows: 1

   * - GDS
     - GDS against the database
     - Deck (862 rules)
     - Extra rules (maximum rule set)
     - Whole check
   * - ``og2deq_170``, 5.882 ns
     - 0 shapes missing, 0 cells differing
     - 0 markers
     - 0 errors, 6,580 s
     - 8,075 s

The KLayout process of the extra rules peaked at about 8.6 GB. The density
rules were not run, since the block carries no metal fill. Excerpt:
``excerpts/r25_full_deck_170.txt``.

The deck's raw reports (``back.lyrdb`` and ``wells.lyrdb``) still hold 4,138
``M2.b`` and 16 ``NW.b1`` items, the same counts as on the release 1.3 GDS of
run r22, which the command does not count because it takes the SRAMs as
black boxes. Reading their coordinates against the SRAM places shows that
every item is a pair of edges of two different SRAMs, at the four places
where two SRAM rows stand back to back (y = 603.54 and 1,195.74 um, about
1,035 items in each column): shapes of the two macros' own layouts stand
0.06 um apart across the shared edge, below the rules' spacing. The command
passes them, and no check of the project's judges them, but a chip-level DRC
with the SRAMs' own layouts merged would see them. They come from the
floorplan of release 1.0, which every level keeps, and are listed as a
weakness in the README and the integration notes.
