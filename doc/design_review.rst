Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and each finding was worked as a concrete failing
case. A second set of cases was later found by reading the plan and the
requirements. The plan and this specification were corrected for every finding.
A row is closed only when the test or run that covers it exists and passes;
its status is given in the last column with the run that showed it.

At release 1.0 every finding is closed. Run r10 rebuilt both revisions from a
clean clone and ran the sign-off command's bench, gate simulation, timing and
layout checks on them, together with the project's clock, scan-shift and
idle-power scripts, so every bench run, gate simulation and layout figure
below that names r10 was made again there. The model studies and the first
synthesis counts are those of the runs named in their rows.

Release 1.1 adds the 170 MHz ECO revision. It leaves the architecture, the
plan and the RTL as they were, so no finding was reopened. Its round and the
limit that the SRAM read paths set on it are given in the specification (ECO
revisions).

Release 1.4 builds the 170 MHz grade again from the RTL with a clock tree
designed for the SRAM read paths. That plan was reviewed on its own, from the
requirements and the plan alone, with cases worked through its budgets,
limits and mode changes. The plan was corrected for findings R3-1 and R3-2,
and R3-3 does not occur at the measured figures. Each is closed by run r24,
the clean-checkout sign-off of ``og2deq_170``.

Releases 1.5 and 1.6 mend the intake's drain to the rule that the interface
document gives (Drain). They leave the architecture and the plan as they
were, so no finding was reopened.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, status
   * - DR-1
     - The old unit estimates (27,400 cells at 3 lanes, 34,900 at 4) made the
       rule "keep the count nearer 32,000" pick 4 lanes and 16 SRAMs, which
       the six-row floorplan cannot hold.
     - serious
     - Estimates recounted (about 33,000 at 3 lanes, 41,700 at 4). Both values
       are counted at the first synthesis, and a sixteen-SRAM floorplan is
       drawn if 4 is kept.
     - First-synthesis counts at ``LANES`` = 3 and 4 in the run records and
       the specification. Closed: 69,453 cells at 3 lanes and 92,828 at 4 (run r01); 3 is kept.
   * - DR-2
     - Lanes 2 and 3 took the previous pass's extrinsic LLR as a-priori on the
       same samples, so the output LLR roughly doubled with no new
       information.
     - serious
     - The a-priori value is the extrinsic LLR times ``apr_weight`` in eighths,
       default 0.
     - Model study on a channel without interference, and the bench runs
       ``test=workload`` (weight 0) and ``test=weight`` (weight 5). Closed: at weight 0 lane 3's LLRs equal lane 1's for every symbol in the model study, and both bench runs pass (run r10).
   * - DR-3
     - The canceller's LMS lacked the signs of its inputs, the pad flag and the
       decisions needed for the PR level of the first times of a window.
     - moderate
     - LIFO entries carry the six input signs and the pad flag. The error for
       time k is formed 3 decisions later, with a per-beam history of 3
       decisions.
     - Bench run ``test=adapt``, taps checked through the decisions against
       the model. Closed: ``test=adapt`` passes (run r10).
   * - DR-4
     - A soft-symbol store's port B is written by one lane and read by the
       next, under separate root gates, so either gate lost accesses, and a
       gate held open by stored symbols kept idle power near 20%.
     - serious
     - A root gate's enable means a job running or ready, or a write pending.
       Each SRAM port is clocked from the gate of the unit that drives it, and
       each soft-symbol store has its own gate.
     - Bench run ``test=gaps`` (gaps of 1 to 300 cycles at start-up and
       mid-read) and the idle-power measurement from ``test=idle``. Closed: ``test=gaps`` passes, and idle standard-cell power is 4.4% of the workload's on the routed layout of runs r05 and r07 (4.3% on that of r03), and 4.4% on the 140 MHz revision at 7.142 ns (r09). The root-gate check (``make root-gates``, in CI) holds each root gate's enable within its bound at rest at the end of all twelve bench runs, and catches mutants 9 and 99 (verification plan, Root gates at rest).
   * - DR-5
     - LLR sums of modulo metrics wrapped, and on a clean read a chain of
       comparators flipped about a third of the signs.
     - serious
     - Branch metrics at most 31, so spread plus branch metric stays below
       128. The LLR unit takes vectors relative to state 0, adds in 10 bits
       and saturates to 6 bits.
     - Model check of the hardware form against full precision, and the bench
       run ``test=clean``. Closed: no difference in 57,600 LLRs of three model runs, and the bench run passes (run r10).
   * - DR-6
     - No reset set the datapath's copy of the settings, so seeds and the
       drain state came up unknown.
     - serious
     - ``rst_rd_n`` returns the copy to the defaults, and the copy is reloaded
       before the intake takes a sample.
     - Reset runs with settings written before each reset, gate simulation
       from random starts and all ones. Closed: reset runs from random starts pass after the root gates were held open in reset, and gate simulation from random starts and all ones passes 24 of 24 (runs r05, r07 and r10).
   * - DR-7
     - A read ending mid-rotation never drained, and a new read arriving
       during a drain was dropped or had padding inside its sequence.
     - serious
     - Drain completes the held rotation with padding, inserts padding only in
       idle cycles and ends at a rotation boundary on a new read's beam 0.
     - Bench run ``test=drain``. Closed: passes (run r10).
   * - DR-8
     - After a reset, lane 2 read soft symbols of time -1 from a stale store
       block, and beam 0's lower neighbor wrapped to beam 7.
     - serious
     - Soft symbols before the first window and of beams -1 and 8 are 0
       without a read, and taps toward a missing neighbor are held at 0.
     - Mid-traffic ``rst_rd_n`` run against the model from a fresh start.
       Closed: ``test=reset_rd`` passes (run r10).
   * - DR-9
     - A path at the old 6.4 ns rule, ending on a scan flop, missed 7.142 ns
       after derates.
     - serious
     - Every register-to-register path is planned at 6.0 ns, and the 135 MHz
       database is repaired with 0.3 ns of setup margin.
     - Placed timing at 7.407 ns and 7.142 ns in the run records. Closed: +0.844 and +0.579 ns placed (r02), +1.150 ns signed off at 7.407 ns and +0.885 ns at 7.142 ns (r03, r04), and +1.383 ns signed off at 7.407 ns on the current layout (r07, again in r10).
   * - DR-10
     - Lanes 2 and 3 filled their channels to 65%, and 78% with halos.
     - moderate
     - The SRAM columns stand about 300 um apart and the spine holds each
       lane's ACS units, LIFO, sequencer and LMS.
     - The floorplan check in CI on the placed design. Closed: 47.8%, 51.1% and 50.8% (r02), and 49.2%, 51.3% and 51.7% after routing on the signed-off layout (r08, rebuilt byte for byte in r09 and r10; see the specification, Floorplan).
   * - DR-11
     - A ``clk_cfg`` reset between a settings request being synchronized and
       the copy loading loaded changing bits.
     - moderate
     - The crossing takes its data from a holding register that no reset
       clears, under a level request that a reset can only withdraw.
     - Reset run with ``rst_cfg_n`` in each cycle of a settings transfer.
       Closed: ``test=reset_cfg`` passes (7 of 39 cycles kept the old value, 32 took the new one, none torn, run r10).
   * - DR-12
     - After a mid-traffic ``rst_rd_n`` the first sample was of a beam other
       than 0 and set the rotation error, and a status read just after
       ``rst_cfg_n`` saw the synchronizers' reset values.
     - moderate
     - After a ``clk_rd`` reset the intake waits silently for beam 0, and the
       register port is in reset until its synchronizers have refilled.
     - Status read in the first cycle after each reset, and a restart in
       mid-rotation, in the reset runs. Closed: the reset runs pass (run r10).
   * - DR-13
     - Shift mode held only the root gates open, so flip-flops behind inferred
       gates would not shift.
     - moderate
     - Every gate, root or inferred, has its test enable on ``scan_en``.
     - Scan shift simulation through every chain on the final netlist. Closed: all 9 chains, 13,584 flops, shift right (``make scan-shift``, runs r07 and r10).
   * - DR-14
     - SRAM write data and mask need 0.96 to 1.20 ns of hold at the slow
       corner, more than the 0.85 ns planned.
     - moderate
     - Figures corrected. The early SRAM clock tap and the hold buffers are
       sized for about 830 pins.
     - Hold at the slow and fast corners in the first routed sign-off run.
       Closed: +0.177 ns slow and +0.059 ns fast (r03), and +0.155 ns slow and +0.042 ns fast on the current layout (r07, fast again in r10).
   * - R2-1
     - Drain padding passed through the equalizer and lanes as zero samples,
       so every LMS moved 137 steps one way and the next read started
       detuned, and zero samples after a read's last +1 bits made its last
       bit wrong with no noise.
     - serious
     - The pad flag travels with every symbol. LMS updates whose inputs or
       decisions include padding are skipped, and padding has a zero branch
       metric and a zero soft symbol.
     - Bench run ``test=drain`` against the model, which applies the same
       rules, and a model check that a noiseless read ending in +1 bits
       decides its last bits right. Closed: ``test=drain`` passes and ``test_noiseless_read_ends_right`` in the model's own tests passes (run r10; the model test has not been seen to fail on a broken model).
   * - R2-2
     - A ``clk_rd`` reset during a status read cleared the status while
       ``clk_cfg`` was capturing it, so the port could acknowledge a torn
       value.
     - serious
     - Status returns through a ``clk_rd`` holding register that no reset
       clears and that changes only for a new request, under a level
       acknowledge that a ``clk_rd`` reset can only withdraw.
     - Reset run with ``rst_rd_n`` in each cycle of a status read. Closed: ``test=reset_both`` passes (run r10).
   * - R3-1
     - Taking the whole read-path offset by moving the SRAM clocks earlier
       spends skew and loses the pessimism credit where the common path ends:
       a port at 5.43 ns of clock-to-output would have needed 0.67 ns of
       skew, over the 0.6 ns limit.
     - serious
     - The read registers come later first, on leaves of their own, up to the
       latest flip-flop, which costs no skew; only the rest moves a read
       port's SRAM clock earlier, each port at its own clock-to-output with a
       margin of 0.1 ns at the clock-tree stage (specification, Clocking,
       SRAM read ports at 170 MHz).
     - Per-port arrivals and read slack at the clock-tree stage and at
       sign-off, and the clock report over every ``clk_rd`` sink. Closed:
       every read port closes, +0.005 ns at the worst, at clock-to-output of
       5.29 to 5.32 ns; skew 0.558 ns and insertion delay 2.028 ns at the slow
       corner (``runs/og2deq_170_sram_ports.csv``, ``make clock-report-170``,
       run r32; the tree stage in run r23).
   * - R3-2
     - An SRAM clock 0.19 ns earlier costs a write path 0.27 ns, not 0.19 ns
       (0.95 x plus the lost credit), and gains hold only about 0.11 ns, so a
       write path at +0.22 ns would fail at -0.05 ns and trimmed hold buffers
       would leave -0.07 ns.
     - moderate
     - Write setup must cover 0.95 x plus the lost credit, hold buffers shrink
       by at most 1.05 x less that credit, and the ten write-only ports keep
       the base's taps. The hold buffers are not taken from the base: the
       flow repairs hold after the new tree.
     - Setup and hold at the SRAM input pins at the slow and fast corners in
       the sign-off run, with the worst write-side slack per port in the run
       record. Closed: input setup slack 1.273 ns or more and input hold at
       the fast corner +0.058 ns or more on all 24 ports; the sign-off
       command's setup and hold items pass (run r32).
   * - R3-3
     - Static IR drop grows by 1.26 times from 135 to 170 MHz on the same
       grid, so a base at 2.4% to 2.89% would pass at 135 and 140 MHz and fail
       at 170 MHz.
     - moderate
     - None needed: the base measures 0.09% and the 170 MHz ECO revision
       0.115% at 5.882 ns (run r20), so the grid stays.
     - IR drop of ``og2deq_170`` in its sign-off run. Closed: 0.095% on
       ``VDD`` and 0.092% on ``VSS`` (run r24).
