Release 1.3: the scan shift script with tied spares
===================================================

Run r20's ``make signoff`` invocations ended with an error after their
sign-off runs, because the project's scan shift script failed on every
revision::

   13584 flops in chains, 13640 scan flops in the netlist
   SCAN FAIL: 56 scan flops are in no chain, first spare_c00_flop

The 56 spare flip-flops of release 1.3 are in no chain by design. Commit
``ab60e46`` lets a flop that matches ``--spares`` (``make`` passes
``'spare_*'``) stay out of the chains if tie cells drive its clock, scan
enable, scan input and data, and fails otherwise. The check was seen to fail
on a bad input: in a copy of the base netlist with ``spare_c00_flop``'s clock
on ``clk_cfg`` it stopped with "SCAN FAIL: spare flop spare_c00_flop: CLK is
not held by a tie cell".

A clean clone of ``ab60e46`` with an empty build folder and an empty
``HOME`` ran ``make scan-shift scan-shift-eco scan-shift-eco170 THREADS=8``.
It rebuilt release 1.1, the release 1.2 base (both byte for byte as before),
the spare round and both timing rounds, and on each of the three revisions
the script gave::

   13584 flops in chains, 13640 scan flops in the netlist, 56 of them tied spares out of the chains
   SCAN PASS
   scan shift: 9 chains, 13584 flops, 4 s

with every chain shifted with no mismatch. The run ended at 14:41 with exit
status 0.
