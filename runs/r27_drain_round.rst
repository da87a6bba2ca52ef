Release 1.5: the intake's drain mended, and the drain rounds
============================================================

These runs were made in the work tree with ``THREADS=8``, at commits
``898d28b`` to ``18ad31f``.

The fault
---------

A read that ended a drain and then broke off left nothing in the intake that
counted as real: ``real_seen`` was cleared when the new read's beam 0 ended
the drain, and ``finishing`` when a read started, while the break discarded
the new read's samples. ``in_flight`` then read 0, and the next drain
completed at once. The drain bench (``tests/unit/top/og2deq_drain_tb.sv``),
written from the interface document, plays both ways into it at three and
four lanes. On the RTL of commit ``7cd55ab`` it printed, at three lanes::

   ERROR case 1 LANES 3 cycle 737: STATUS 00000001 after read B, expected 00000009
   ERROR case 1 LANES 3 cycle 980: second drain completed at once with STATUS 00000003
   ERROR case 1 LANES 3 cycle 980: drained seen after 0 of the 320 decisions of read A
   ERROR case 1 LANES 3 cycle 3980: 0 decisions in all, expected the 320 of read A
   ERROR case 2 LANES 3 cycle 5294: STATUS 00000001 after read B, expected 00000009
   ERROR case 2 LANES 3 cycle 5340: second drain completed at once with STATUS 00000003
   ERROR case 2 LANES 3 cycle 5340: drained seen after 66 of the 320 decisions of read A
   ERROR case 1 LANES 3 cycle 8361: no decisions to time the padding by
   BENCH FAIL 8 errors

and the same 8 errors at four lanes, where case 2's ``drained`` came after 0
of the 320 decisions. In case 1 the padding had stopped at rotation 64 of
127, and none of read A's decisions left in the next 3,000 cycles.

The reference model had the same fault: ``start_rotation`` cleared
``real_since_drain`` when a beam 0 ended a drain.

The mend
--------

``real_seen`` now clears only when padding stops, and is set when a read
starts while a drain finishes (commit ``898d28b``). A drain that a new read
ends is therefore not completed: the next drain arms, pads on from where the
padding stopped, or inserts one padding rotation if it had already ended,
and sets ``drained`` after the last real decision. The model keeps
``real_since_drain`` and sets it for a read that starts within 300 cycles of a
drain's last padding rotation; a start 300 to 799 cycles after it is a model
error, because the model does not time the block's finishing (commit
``f85809c``). Its two new tests fail on the old model and pass, and every
committed case is unchanged (``make_cases.py --check``,
``make_tb_cases.py --check``).

On the mended RTL the drain bench passed at both lane counts: all 320
decisions of read A left, none after ``drained``, which was seen 110 to 125
cycles after the last one. ``tests/unit/top/run.sh`` passed its 12 runs in
87 s.

Drain round on the base
-----------------------

``make final`` rebuilt release 1.1, the release 1.2 base and the release 1.3
base byte for byte (SHA-256 ``0be6418a...``, ``3b75f65f...``, ``944a4db9...``),
then ran ``flow/eco_drain.tcl`` and the finish. The round found the nine
intake registers by name, none with 8 loads, and placed five cells on fill::

   eco: eco_drain_beam_zero_nor sg13g2_nor3_1 at (42.24, 854.28) um
   eco: eco_drain_starts_and sg13g2_and3_1 at (91.20, 536.76) um
   eco: eco_drain_ended_and sg13g2_and3_1 at (230.88, 249.48) um
   eco: eco_drain_keep_or sg13g2_or2_1 at (260.16, 241.92) um
   eco: eco_drain_next_or sg13g2_a21o_1 at (199.68, 317.52) um
   eco: 8 fill cells taken out under the new cells
   eco: rewired u_intake.real_seen$_DFFE_PP0P_/D
   eco: 15 nets to route again
   eco: round 1 left 0 routing violations, 0 antenna violations

.. list-table:: Flow figures on its own extraction
   :header-rows: 1

   * - Round
     - Period
     - Setup WNS before / after (slow)
     - Hold WNS before / after (fast)
     - Touched
   * - drain, base
     - 7.407 ns
     - +1.319 / +1.276 ns
     - +0.029 / +0.029 ns
     - 5 added
   * - 140 MHz timing round
     - 7.142 ns
     - +1.011 / +1.011 ns
     - +0.029 / +0.029 ns
     - 0, nothing to repair
   * - drain, ``og2deq_170``
     - 5.882 ns
     - +0.028 / +0.028 ns
     - +0.061 / +0.061 ns
     - 5 added

After the round the worst setup endpoint of the base was ``rot_count[31]``
at +1.28 ns. The new cells' own paths had 1.89 ns and more. The ECO budget
counts 911 of release 1.1's 83,369 instances (1.09%) on the base and on the
140 MHz revision.

The 170 MHz grade
-----------------

``make og2deq-170`` first ran the whole flow from the mended RTL at 5.882 ns.
Synthesis gave 69,703 cells (66,066 without buffers and ties), and after
routing the flow read::

   route: clk_rd at 5.882 ns: slow setup WNS   0.005 TNS     0.000, hold WNS   0.005 TNS     0.000 ns
   route: clk_rd at 5.882 ns: fast setup WNS   1.608 TNS     0.000, hold WNS  -0.008 TNS    -0.008 ns

and on its own extraction before the spare round +0.014 ns of setup and
-0.025 ns of hold slack, at ``g_lane[1].u_lane.u_fma.u_ram/B_ADDR[4]``,
against +0.028 and +0.061 ns for release 1.4's netlist in run r24. A
changed netlist is placed and clocked anew, so the grade's small margin does
not carry over. The level was therefore made as the base is: release 1.4's
RTL, taken from commit ``238bb7c``, through the whole flow, its spare round
and its finish, whose DEF came out byte for byte as in run r24 (SHA-256
``425ef3b8...``; a wrong hash was seen to fail), then the drain round and the
finish. The drain round placed the same five cells, at x = 38.40 to 302.88 um
and y = 907.20 to 1,394.82 um, and left setup and hold as they were.

Proofs
------

``make equivalence-function``, ``make equivalence-eco`` and
``make equivalence-170`` proved the base, 140 MHz and ``og2deq_170`` netlists
equal to the mended RTL (EQUIVALENT, exit 0, each within a minute).

Latency and the register port
-----------------------------

The latency bound of the specification (Latency) was derived stage by stage
from the RTL and then measured with a scratch testbench in Verilator at
``clk_rd`` 7.407 ns, which is not kept in the repository: 2,000 runs a lane
count of 1,000 to 2,000 rotations, at full rate, with random gaps of 1 to 300
cycles, ``rst_rd_n`` pulses and drains, each ending in a drain.

.. list-table:: Cycles from the pass of rotation ``16 (j + 2 LANES) - 1``
   :header-rows: 1

   * - Case
     - First decision, least, 3 / 4 lanes
     - Last decision, most, 3 / 4 lanes
   * - full rate
     - 322 / 396
     - 450 / 524
   * - gaps, resets and drains
     - 322 / 396
     - 457 / 531
   * - derived bound
     - 322 / 396
     - 457 / 531

The last decision reaches the bound when the pass rotation waits 7 cycles for
the equalizer's ring, after one idle cycle inside or just before it. A second
scratch testbench around the register port, 8 seeds of 3,000 transfers at
random clock phases, gave 5 or 6 ``clk_cfg`` cycles for a ``STATUS`` or
``ROT_COUNT`` read and a ``CMD`` write at ``clk_rd`` 7.407 and 7.142 ns, and
5 at 5.882 ns, and 2 for every other transfer.

Not checked
-----------

The drain bench reads ``STATUS`` about every 25 cycles, so a ``drained`` that
rose less than one read before the last decision would pass, and it does not
see the padding rotation that the second drain of case 2 inserts. With
random initial values (``+verilator+rand+reset+2``) at four lanes, four of
eight seeds of the drain bench stopped at 4 ns on the soft-symbol store's
port B assertion, which is not gated by the reset; ``run.sh`` runs the top
benches without random initial values, so this is not covered there. The
scratch testbenches ran neither four-state nor on netlists, and the latency
one only at 7.407 ns.
