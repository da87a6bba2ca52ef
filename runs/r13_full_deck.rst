The kit's whole DRC deck on the 135 and 170 MHz GDS files
=========================================================

The integration notes had handed the kit's extra DRC rules to the SoC, since
they had never run on this block. ``signoff/og2deq_full_deck.toml`` leaves
``extra_rules`` at its default, so the sign-off command's drc check runs the
main and the extra rules. It ran once on each GDS, on one core
(``signoff run signoff/og2deq_full_deck.toml --only drc -j 1``, with
``-D layout=build/eco170/final`` for the 170 MHz revision), beside runs r12
and r14. The 135 MHz GDS is that of the work tree's build of commit fd4758b,
whose DEF is byte for byte that of runs r10 and r14, and the 170 MHz GDS that
of ``make eco170`` at commit f6f1c03, whose DEF is that of run r14.

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules run
     - Markers
     - Extra rules alone
     - Whole check
   * - 135 MHz
     - 862
     - 0
     - 8,381 s, 0 errors
     - 10,242 s
   * - 170 MHz
     - 862
     - 0
     - 8,354 s, 0 errors
     - 10,131 s

The sign-off runs with ``extra_rules = false`` run 590 rules (run r12), so
the extra rules add 272. Both layouts are clean under the whole deck, and no
marker needed a fix. As in every drc check, the SRAM macros were taken as the
kit's black boxes and the density rules were not run, since the block
carries no metal fill (``runs/excerpts/r13_full_deck_base.txt``,
``runs/excerpts/r13_full_deck_eco170.txt``).
