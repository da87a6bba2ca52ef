Test cases
==========

Every case is a folder ``tests/cases/NAME/`` written by ``model/make_cases.py``
from a seeded channel of its own (``model/channel.py``). Each file's first line
says that it is generated and from which seed. ``make model`` regenerates all of
them, and ``python3 model/make_cases.py --check`` fails when a committed case
differs from what the generator writes.

The channel has eight tracks of random bits. The own-track response is close to
but not exactly PR(1,2,2,1), so that the equalizer has work. Each track sees
interference from its neighbors (beams 0 and 7 from one side only), Gaussian
noise is added, and the result is quantized to 8 bits on the scale where the
PR levels are 16 times -6 to 6.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``settings.txt``
     - register writes made while ``rst_rd_n`` is still low and after
       ``rst_cfg_n`` has been released, one ``ADDR DATA`` pair in hex a line,
       with ``#`` starting a comment line
   * - ``stim.hex``
     - one line per ``clk_rd`` cycle, from the cycle in which the datapath is
       ready (a ``STATUS`` read has completed and 4 more cycles have passed), 4
       hex digits: bit 12 issues the drain command (a ``CMD`` write of 1) at this
       cycle, bit 11 is ``smp_valid``, bits 10:8 ``smp_beam`` and bits 7:0
       ``smp_data``
   * - ``expected.hex``
     - one line per decision in output order, 3 hex digits: bits 9:7
       ``dec_beam``, bit 6 ``dec_bit``, bits 5:0 ``dec_llr``
   * - ``meta.txt``
     - ``key value`` lines: ``cycles``, ``decisions``, ``first_decision_cycle``,
       ``drained``, the expected ``ROT_COUNT`` and ``STATUS`` at the end, and the
       model's final coefficients and taps (``eq_coef B I VALUE``,
       ``ic_tap L B I VALUE``)
   * - ``stim2.hex``, ``expected2.hex``
     - the second part of a case that is split by a ``clk_rd`` reset, from a
       fresh start with the same settings

Every drain command is placed at least 64 cycles before the first run of 8 idle
cycles that follows it, so that the latency of the command's crossing never
changes where padding is inserted. Decisions that leave before a mid-traffic
reset are a prefix of ``expected.hex`` of any length.

Folders named ``tb_*`` are written by ``tb/make_tb_cases.py`` from the same
model, for bench checks that need more than one expected list.
