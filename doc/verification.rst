Verification
============

The top-level testbench ``tb/og2deq_tb.sv`` drives ``og2deq`` only through its
ports and compares what it sees with the specification, the interface document
and the reference model's cases in ``tests/cases``. It is written from those
documents, not from the RTL. The sign-off command builds it in Verilator and runs
it once for each entry of ``bench.plusargs`` in ``design.json``. The same source
runs in the team's four-state simulator (``tools/README.rst``).

Testbench
---------

``clk_rd`` runs at ``+period_ns`` (7.407 ns by default) and ``clk_cfg`` at
20 ns. The two are asynchronous, and their phases depend on ``+seed``. Inputs
change half a cycle after the rising edge of their clock and outputs are
sampled in the middle of the cycle, so that no input or sample meets a clock
edge in either simulator. Resets are asserted and released away from every edge.

The register port host keeps ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` steady
from the request to the acknowledge, lowers ``cfg_req`` after the edge at which
it takes ``cfg_ack`` and keeps it low for at least one rising edge. Between
transfers it drives random values on ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``. The latency of a transfer is counted in ``clk_cfg`` rising edges
from the one that first samples the request to the one that raises
``cfg_ack``.

.. list-table:: Acknowledge latency
   :header-rows: 1

   * - Transfer
     - Checked value
   * - read of ``ID``, ``CTRL`` or a seed, write of ``CTRL`` or a seed
     - exactly 2
   * - read of ``STATUS`` or ``ROT_COUNT``, write of ``CMD``, a write to a
       read-only or unused address
     - at most 16 once the datapath is ready
   * - request raised as ``rst_cfg_n`` rises
     - ``cfg_ack`` rises at the fifth or sixth rising edge after the release
   * - ``STATUS`` read raised as a reset ends
     - at most 56 ``clk_cfg`` cycles after the later release (40 for the
       datapath to become ready, 16 for the read)

A ``ROT_COUNT`` read made while rotations flow must count every rotation whose
last sample was taken 16 cycles or more before the request, and none whose last
sample was taken within two ``clk_cfg`` periods of the edge that raises
``cfg_ack``. The count is captured in the ``clk_rd`` cycle that takes the
request, and the acknowledge then crosses back through a two-stage synchronizer
ahead of the ``cfg_ack`` register.

These checks hold in every run once the first reset has reached the outputs:

* ``cfg_ack`` is high for one cycle, only while a request is outstanding and
  never while ``rst_cfg_n`` is low. ``cfg_rdata`` is 0 while ``cfg_ack`` is low.
* ``dec_valid`` is low while ``rst_rd_n`` is low, and ``dec_beam``, ``dec_bit``
  and ``dec_llr`` hold their value while ``dec_valid`` is low.
* No control output is unknown, and the decision fields are known while
  ``dec_valid`` is high (with ``+xstrict`` at all times).

``scan_out`` is not judged in functional mode, not even for unknown values. The
RTL drives it low, but the same testbench runs on the stitched netlist, where
each bit carries the last flip-flop of its chain.

A case is played as the test case document describes it. Both resets are
asserted, ``rst_cfg_n`` is released at its minimum length, ``settings.txt`` is
written with the first request raised as ``rst_cfg_n`` rises, and ``rst_rd_n``
is released. A ``STATUS`` read raised at the release must return 0. Four cycles
later ``stim.hex`` is played, and every marked cycle starts a ``CMD`` write of 1.
Each decision is compared in order with ``expected.hex``. A decision that is
wrong, extra or outside a case fails the run, and so does a list that is not
complete 8000 cycles after the stimulus. The bench then watches 1500 more
cycles for extra decisions and compares ``STATUS`` and ``ROT_COUNT`` with
``meta.txt``. Right after every drain command exactly one of ``drained`` and
``draining`` must be set.

In the runs marked "status polled" below, ``STATUS`` is also read back to back
during the case, except within 48 cycles of a drain command. All reads of
``STATUS`` in a case, including those after a drain command and at the end,
are judged against the model's intake status (``tests/cases/tb_status``) and
against the decisions that the bench has seen. A read returns the value of
some cycle between its request and its acknowledge, and the model may lead the
block by up to 16 cycles. The model sets ``drained`` at the end of padding, which can be earlier
than the block does, so ``drained``, ``draining`` and ``in_flight`` are judged
against the model only away from a completed drain:

* ``rot_err`` must equal the model's at some cycle from 16 cycles before the
  request to the acknowledge.
* A drain that the model completes is judged from the acknowledge of its
  command to the next sample or drain command. Its last decision is the one
  whose number the model gives. In every read of that window ``draining`` and
  ``in_flight`` must both be the inverse of ``drained``. ``drained`` must be 0
  in a read acknowledged before the last decision left, and 1 in a read
  requested 300 cycles or more after it, or at once after a command with
  nothing inside.
* Outside those windows ``drained``, ``draining`` and ``in_flight`` must each
  equal the model's at some cycle of the same span, widened back to a drain
  command that may not yet have been taken.
* A read that gives ``drained`` 1 may be followed by no decision until 96
  rotations (768 cycles) after its request, less the 16 cycles, because the
  decisions of a new read leave at least that late.
* A read that gives ``in_flight`` 0 may be followed by no more decisions than
  samples sent after its request.

A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and its first error. It
stops after 12 errors (``+max_errors=N`` changes this), and a watchdog on
simulated time ends a run that hangs.

Cases of the testbench
~~~~~~~~~~~~~~~~~~~~~~

``tb/make_tb_cases.py`` writes five folders from the reference model. Each file
says that it is generated, and ``--check`` fails when a committed file differs
from what the generator writes. It must be run again after
``model/make_cases.py``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Content
   * - ``tb_ctrl``
     - 128 rotations without a drain, with the decisions for ``CTRL`` = 0x235,
       0x5CA and the default. Every bit of every field differs between the first
       two, and the generator checks that 19 torn mixtures of them give
       decisions equal to neither.
   * - ``tb_both``
     - a first part on written settings and a second part, from a fresh start
       in mid-rotation, on the defaults, as after a reset of both domains
   * - ``tb_saturate``
     - 240 drained rotations through an equalizer gain of 1.5 (``EQ_SEED`` 3 =
       0x060), so that ``y`` reaches both limits of ``sat_8``. The generator
       checks that it meets each limit at least 8 times.
   * - ``tb_tone``
     - 160 drained rotations of 0 and 48 in turn on every beam, at ``CTRL`` =
       0x710. The samples lie between the target's levels, so most LLRs of the
       first pass are ties at 0, which the generator checks, and the decisions
       hang on the low bits of the metrics that each window takes over from the
       previous one.
   * - ``tb_status``
     - for each case of ``model/make_cases.py``, and for ``tb_saturate`` and
       ``tb_tone``, the cycles at which the model's ``rot_err``, ``drained``,
       ``draining`` or ``in_flight`` changes or a drain completes, with the
       number of decisions that the rotations taken so far give. The model's
       ``in_flight`` is 1 while the intake holds a real sample or has passed a
       real rotation since the last completed drain.

Runs
----

The times are Verilator's processor time for the whole run on the RTL, as the
sign-off command measured them (see Results). All twelve take about 1.4 s
together.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10

   * - Run
     - Checks
     - Time (s)
   * - ``+test=workload``
     - 1808 rotations of sustained input and a drain. Prints
       ``FIGURE symbols_per_kcycle`` (decisions per 1000 cycles from the first
       decision to the end of the longest run of valid input, with a window of
       at least 1000 cycles), ``FIGURE cycles`` and the window as
       ``steady_from_ns`` and ``steady_to_ns``. Its activity gives power.
     - 0.13
   * - ``+test=idle``
     - clocks running and no valid sample for about 3600 cycles after reset,
       with a few ``ID``, ``STATUS`` and ``ROT_COUNT`` reads. No decision, status
       0. Prints ``idle_from_ns`` and ``idle_to_ns`` for the idle-power window.
     - 0.02
   * - ``+test=gaps``
     - gaps of 1 to 300 cycles at start-up and mid-read, inside and between
       rotations, with random sample values in the gaps (DR-4). Status polled.
     - 0.04
   * - ``+test=roterr``
     - a restart in mid-rotation, a skipped beam, a repeated beam, a break by
       beam 0 and a rotation starting at beam 1. Status polled, then
       ``CMD.clear`` must clear ``rot_err``.
     - 0.04
   * - ``+test=drain``
     - a drain with nothing inside, a read ending mid-rotation, a new read
       after 20 padding rotations, a drained end and a final drain with
       nothing inside (DR-7). The bench adds a second drain command while each
       drain is armed, which must change nothing. Status polled.
     - 0.05
   * - ``+test=edges+clean``
     - nonzero neighbour seeds that beams 0 and 7 must ignore, then a clean read
       at ``apr_weight`` 7 (DR-5)
     - 0.06
   * - ``+test=weight``
     - ``apr_weight`` 5 (DR-2), then ``tb_tone`` at ``apr_weight`` 7
     - 0.06
   * - ``+test=adapt``
     - nondefault equalizer and canceller seeds on a channel with interference
       (DR-3), then ``tb_saturate``. Coefficients and taps are seen only
       through the decisions.
     - 0.10
   * - ``+test=regs``
     - reset values read while ``rst_rd_n`` is low, a ``STATUS`` read that waits
       through ``rst_rd_n``, every writable bit both ways with distinct values in
       every register, a walking one in ``CTRL``, ``cfg_addr[1:0]`` ignored,
       writes to read-only and 22 unused addresses, inputs toggled with
       ``cfg_req`` low, a request held high 12 cycles after its acknowledge,
       back-to-back transfers, ``ROT_COUNT`` over whole and broken rotations,
       ``CMD.clear``, two ``CTRL`` writes in a row (the newest applies whole), a
       seed written after the reset that must not act until the next one, a
       drain with nothing inside, and ``ROT_COUNT`` read back to back while 90
       rotations flow
     - 0.06
   * - ``+test=reset_rd +seed=2``
     - ``rst_rd_n`` at its minimum length in mid-traffic. Decisions before it
       are a prefix of ``expected.hex``, samples of beams 1 to 7 run on through
       the reset and after it, the ``STATUS`` read raised at the release returns
       0, ``ROT_COUNT`` is 0, and ``stim2.hex`` gives ``expected2.hex`` (DR-8,
       DR-12). Then ``rst_rd_n`` in each of 39 ``clk_rd`` cycles of a ``CTRL``
       write, after whose reload the decisions of ``tb_ctrl`` are those of the
       written value.
     - 0.39
   * - ``+test=reset_cfg +seed=6``
     - ``rst_cfg_n`` at its minimum length in mid-traffic. All decisions are as
       expected, a ``CTRL`` read raised at the release returns the reset value,
       and the later drain command works. Then ``rst_cfg_n`` in each of 39
       ``clk_rd`` cycles of a ``CTRL`` write. The transfer is acknowledged before
       the reset or not at all, and the decisions are wholly those of the old
       or of the new value, the old one when the reset precedes the sampling edge
       and the new one when it follows the write by 13 ``clk_cfg`` cycles (DR-11).
     - 0.38
   * - ``+test=reset_both +seed=7``
     - both resets at their minimum lengths at power-on and together in
       mid-traffic, the second part on the defaults. Then each reset in each
       ``clk_rd`` cycle of a ``STATUS`` read and of a ``CMD`` write of 3. A read
       cut by ``rst_rd_n`` returns the old value whole or the reset value, one
       cut by ``rst_cfg_n`` is abandoned and the next read returns the live
       value, and a command cut by ``rst_cfg_n`` is taken whole or not at all.
     - 0.09

The three reset runs start from Verilator's random initial state
(``+verilator+rand+reset+2`` with their own seed) and check only what holds
from any start once the reset has acted. Every run begins with both resets, and
every reset in a sweep follows a settings write (DR-6).

The requests that meet on one resource, as the interface document lists them,
are covered as follows: two settings writes in a row (``regs``), ``CMD.drain``
while armed (``drain``), ``STATUS`` or ``CMD`` during ``rst_rd_n`` (``regs``,
``reset_rd``, ``reset_both``), settings and ``ID`` access during ``rst_rd_n``
(every run, ``regs``), ``rst_cfg_n`` during a transfer (``reset_cfg``,
``reset_both``), ``rst_rd_n`` during a ``STATUS`` read (``reset_both``) and
samples during ``rst_cfg_n`` (``reset_cfg``).

Four-state check
----------------

``tb/xcheck.sh`` runs ``+test=idle``, ``+test=weight`` and
``+test=reset_both +seed=7`` in the four-state simulator from an unknown start,
with ``+xstrict``, and fails unless each ends with ``BENCH PASS``. ``SIMULATE``
gives the simulator's command with ``@FILES@`` and ``@SEED@`` in place of the
file list and the seed, as the ``simulate`` recipe of ``tools/tools.mk`` does.
``RTL_LIST`` selects another copy of the RTL. The three runs take about 1 s. A
copy of the RTL in which ``dec_valid`` also took an undriven net failed all
three runs with ``dec_valid is unknown``.

Root gates at rest
------------------

``tb/root_gates.py`` (``make root-gates``) plays every run of the sign-off
bench in the four-state simulator with ``tb/og2deq_root_gates.sv`` bound into
the RTL and ``+rest_cycles=400``, which keeps the inputs idle for 400
``clk_rd`` cycles before the end, so that every run ends at rest. The watch
follows the ports to find when the block comes to rest and fails the run when
a root gate's enable is still high past its bound (specification, Clocking,
root gates at rest). It also fails a run unless it found the seven root gates
and judged each in at least one rest period longer than its bound. A run
passes when the bench and the watch both pass.

``make root-gates-selftest`` gives the check three bad inputs, each over all
twelve runs: a bound of 16 cycles, shorter than the equalizer's fall after
reset (32 cycles), and two copies of the RTL with mutants 9 and 99 written in
by hand (``seed_load`` held in the ``active`` term of the last lane's
sequencer, ``valid_s3`` held in the equalizer's ``busy`` term). It passes only
if every run of each fails on the expected gate. With bounds of 100,000 cycles
every run failed, as no rest period was judged.

Both targets are in CI. In run r10 (CI from a clean clone of commit
3237499), 12 of 12 runs passed on the design, with the longest falls 43
cycles (equalizer), 165 (lanes and stores) and 118 (output unit). The
self-test caught each bad input in 12 of 12 runs, with ``BENCH PASS`` in all
of them. The twelve runs take about 5 s.

Mutants
-------

The sign-off command's mutant check draws its mutants from the RTL and runs
every entry of ``bench.plusargs`` against each. A survivor is answered with a
better test, and the RTL is left as it is. The table gives the survivors of
the draw at commit ``34c4bf9``, each run on the bench built on the mutated RTL
with ``+signoff_mutant``. With no mutant selected, all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Mutant
     - Why no run showed it
     - Test and first failure
   * - 22: bit 10 of beam 4's forward end state in lane 1 held at 0
     - The bit lowers the end metric of state 1 by 4. Applied to the reference
       model, that changed no decision of any case on channel samples, because
       a change of 4 at the window edge seldom moves an unsaturated LLR.
     - ``tb_tone`` in ``weight`` changes 400 of its 1280 decisions in the
       model: ``decision 59: expected beam 3 bit 1 llr 22 (1d6), got beam 3 bit 1 llr 23 (1d7)``
   * - 31: positive saturation of the equalizer output lost, so ``y`` wraps
       above 127
     - No case drives ``y`` above 127 (at most 125, in ``adapt``).
     - ``tb_saturate`` in ``adapt``: ``decision 5: expected beam 5 bit 0 llr -11 (2b5), got beam 5 bit 0 llr -16 (2b0)``
   * - 32: the status holding register taken again in every ``clk_rd`` cycle
       while the acknowledge is raised
     - The status bits change seldom, ``ROT_COUNT`` was read only with no
       samples flowing, and the bench accepted the value of any cycle up to the
       acknowledge.
     - ``ROT_COUNT`` while rotations flow, in ``regs``: ``ROT_COUNT 5 while rotations flow, read from 101254.7 ns to the acknowledge at 101424.5 ns, expected 0 to 4``

Four survivors cannot be seen at any port, so they have no test. All twelve
runs pass with each of them.

* 9 and 99 hold a root clock gate open, that of lane 3 and of the soft-symbol
  store that it reads (its sequencer's ``active`` through ``seed_load``) and
  that of the equalizer (``busy`` through ``valid_s3``). They add clock edges
  only while the unit is at rest. Behind the gates, the counters, metrics,
  taps, pointers and SRAM enables load only under a trigger or valid bit,
  which is low at rest, and the registers that load at every edge form
  pipelines fed from registers that are held at rest, so an extra edge moves
  on only data whose valid bit is low. The two change the clock power, not a
  port, so the port-only bench cannot see them and the sign-off command's
  mutant check keeps them as survivors. The root-gate check below, which
  binds a watch into the RTL outside the sign-off bench, catches both in every
  run. The sign-off command refuses that watch inside its bench (its design
  check, ``bench/inside``).
* 97 and 106 take the reset away from lane 3's reorder-buffer write enable
  (``rob_we_reg``) and from lane 1's forward valid (``fz_valid_reg``). Each
  loads a register that the reset clears (the LLR unit's ``out_valid``, the
  window reader's read tags), and the lane's gate is held open while the reset
  is asserted, so each holds 0 from the first ``clk_rd`` edge of the reset on,
  at least 7 edges before a release at the minimum length. Before that edge
  every register that takes them is held in reset, and the reorder buffer's
  bit mask is already cleared, so the stray write enable writes no bit.

Planted faults
--------------

Release 1.2's change has two faults of its own, each a patch of the RTL in
``tests/faults/`` that the sign-off command's faults check plants in a copy
of the project. The check runs in ``make signoff`` and in
``signoff run --release``, not in CI (see CI). Both must turn the bench
from pass to fail, and the release 1.2 bench has no line that names the
clip, since its expected decisions come from the model.

.. list-table::
   :header-rows: 1

   * - Fault
     - What it restores
     - First failure
   * - ``llr_minus32``
     - the reorder buffer takes the unclipped LLR, so ``dec_llr`` can be -32
     - ``workload``: ``decision 6: expected beam 6 bit 0 llr -31 (321), got beam 6 bit 0 llr -32 (320)``
   * - ``id_revision1``
     - ``ID`` revision 1
     - ``idle``: ``ID read 0x4f320301, expected 0x4f320302``

In the cases that the model writes, 6,362 of the workload's 14,464
decisions and 617 of ``tb_saturate``'s 1,920 leave as -31 from a last-pass
LLR of -32 or below (run r15), so every bench run that plays decisions sees
the clip.

Unit tests
----------

``tests/unit`` holds a unit test for each part of the RTL, written against the
specification and the model: the register port, its crossings and the
soft-symbol store with the top at three and four lanes, and the drains that a
read ends and then breaks off (``top/run.sh``), one lane at each position with
its SRAMs (``lane/run_lane.py``, five scenarios a lane), and the intake,
equalizer and output unit (``front/run_front.py``, 20 runs and five output
runs). Each builds its own benches in Verilator from the RTL and the kit's SRAM
models. ``make unit`` runs all three scripts and fails if one of them fails; it
took 82 s from an empty build folder on commit ``fe9a825``, and all runs passed.

The drain bench (``top/og2deq_drain_tb.sv``) plays a read of 40 rotations, a
drain, and then a read of beams 0, 1, 2 and 7 that either ends the drain
during padding or starts 50 cycles after its last padding rotation, and a
second drain, at three and four lanes. It expects ``in_flight`` to stay 1, the
second drain to arm, and ``drained`` to rise only after the 320 decisions of
the first read have all left. On the RTL of release 1.4 it fails 8 checks at
each lane count (run r27). It reads ``STATUS`` about every 25 ``clk_rd``
cycles, so a ``drained`` that rose less than one read before the last
decision would pass. The model's tests (``model/test_model.py``) play the
same two cases.

Three more cases play drains with nothing real inside. In each round a drain
is taken while beams 0 to 5 are held, 6 cycles apart, and beam 7 then breaks
the rotation, so the drain pads one rotation. Case 3 plays 16 such rounds, so
the last padding rotation is the last of window 0, and expects ``drained``
within 360 cycles of the break in every round, with one padding rotation and
no decision. Cases 4 and 5 play 0 and 14 rounds, then one more in which a read
of beams 0, 1 and 4 starts 7 cycles after the padding rotation and breaks off.
They expect ``STATUS`` 0x1 320 cycles later, 0x3 right after the next drain
command and no padding rotation after it. The bench counts padding rotations
at the intake's rotation output by hierarchical reference, since no port
shows them. On the RTL of release 1.5 these cases fail 8 checks at each lane
count (run r30). They play one gap between the padding rotation and the read,
and the 360 cycles, which the interface document gives only after a real
decision, are counted from the break and include the poll. Two model tests
play cases 3 and 4 at the intake model.

``make unit`` runs in CI, beside the sign-off command's bench, and in
``make signoff`` with the base revision.

CI
--

``.ci/run`` installs its Debian packages and calls ``make ci``, which runs the
steps of ``CI_STEPS`` in the Makefile and ends with ``N passed, N failed``.
The ``bench`` step, the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, takes the longest and builds no stage of the flow,
so it runs beside the other steps, which run one after another in the listed
order. Each step's output is kept in ``build/ci`` and printed with its
``PASS`` or ``FAIL`` line when the step ends. Every step runs whatever the
others give, and one that fails fails CI. With a case of ``tb_ctrl`` and the
bench's top name broken in a scratch copy, CI printed ``FAIL check-model``,
``FAIL root-gates`` and ``FAIL bench``, ended with ``9 passed, 3 failed`` and
exited with status 2.

The command gives each Verilator build 4 of its jobs, and each build spends
about 8 minutes compiling one large file of the bench on one core. With 8 jobs
it built the bench and coverage benches first and the mutant bench after them.
The ``bench`` step now gives it 12 jobs, so that the three builds run at once.
The planted faults are not in CI, because their check runs after all the
others and builds the bench twice more, which added about 500 s to the step.
They run in ``make signoff`` and in ``signoff run --release``. ``make unit``
was added to CI, where it runs beside the bench.

.. list-table:: CI steps from a clean clone, in seconds
   :header-rows: 1

   * - Step
     - Commit ``f77c83e``
     - Commit ``5064f56``
   * - ``check-model``
     - 15
     - 22
   * - ``xcheck``
     - 1
     - 3
   * - ``root-gates``
     - 2
     - 6
   * - ``root-gates-selftest``
     - 7
     - 15
   * - ``bench``
     - 1,742
     - 742
   * - ``synth``
     - 6
     - 7
   * - ``floorplan``
     - 0
     - 0
   * - ``place``
     - 15
     - 15
   * - ``equivalence``
     - 13
     - 14
   * - ``early``
     - 55
     - 57
   * - ``check-floorplan``
     - 9
     - 9
   * - ``check-floorplan-selftest``
     - 0
     - 0
   * - ``unit``
     - not in CI
     - 73
   * - ``.ci/run`` as a whole
     - 1,867
     - 745

Each column is one run of ``.ci/run`` in a fresh clone with an empty build
folder and an empty ``HOME``, limited to 8 of the machine's 15 cores while
other layout and sign-off runs shared the machine. Inside the ``bench`` step
the command reported bench 586 s, coverage 587 s, mutants 1,241 s and faults
500 s at ``f77c83e``, and bench 550 s, coverage 625 s and mutants 742 s with
the CI schedule of ``5064f56`` (the checks overlap). That column was timed on
a branch whose ``bench``, ``unit`` and ``ci`` targets and ``.ci/run`` are
those of ``5064f56``, before the 170 MHz grade's targets joined the Makefile
(run r26). The steps beside the bench took 221 s
together, and each of them took longer than alone because it shared the cores
with the three builds. A clean clone of ``8135bdf``, beside three sign-off
runs on all 15 cores, passed 13 of 13 steps in 675 s (run r26).

No step rests on files kept outside the build folder. ``HOME`` held only the
command history of Yosys after each run, and traces of the four-state runs and
of synthesis, floorplan and placement showed reads of the sources, the kit and
the installed tools, and writes under ``build/`` alone. The four-state runs
and both root-gate steps simulate the whole RTL, 3, 12 and 36 runs of the
bench, and take seconds because each run takes well under a second in the
four-state simulator.

Not checked
-----------

* A settings write while the intake holds a partial rotation. The rotation from
  which a write applies depends on the clock phase, and the decisions cannot
  tell a load at the rotation boundary from an early one.
* ``CMD.clear`` in the same ``clk_rd`` cycle as a rotation break. The port
  cannot place a command in a given ``clk_rd`` cycle. The bench only checks that
  ``rot_err`` stays 1 when every sample breaks the rotation during the clear.
* The equalizer coefficients and canceller taps in ``meta.txt``, which no port
  shows. They are checked through the decisions.
* The 12 ``clk_cfg`` cycles within which a settings write acts, except at the
  ends of the ``rst_cfg_n`` sweep.
* Status bits within 16 cycles of the model's, and the rise of ``drained``
  closer than the 25 to 45 cycles between two reads.
* The value read from the write-only ``CMD``, which the interface document does
  not give.
* ``ROT_COUNT`` wrapping, the ``shift`` mode and the scan ports.
* The periods of 7.142 and 5.882 ns, which the bench accepts through
  ``+period_ns`` for the power workloads of ``og2deq_eco140`` and
  ``og2deq_170``, but which no entry of ``design.json`` runs.
* Gate-level runs other than those under Results, coverage and mutants, which
  belong to the sign-off command.

Results
-------

In run r32, the sign-off of release 1.7 with the release bars from a clean
clone of commit 1437cf7, the figures were those of run r31 below, with 105
compare points left to random simulation on each level.

In run r31, the sign-off of release 1.6 with the release bars from a clean
clone of commit 2c3035b, the bench passed 16 of 16 items on each level, gate
simulation 24 of 24, coverage 100% of lines and 99.1% of branches, the
mutant check 29 of 30 and 17 of 20 with survivors 9, 97, 99 and 106, and the
faults check caught both planted faults, on each level. ``make unit`` passed every
unit test, the drain bench's five cases at 3 and 4 lanes among them (UNIT
TESTS PASS). The rtl check left 103 of 44,499 compare points to random
simulation on each level. ``og2deq_170``'s gate simulation ran on
its own netlist, release 1.4's synthesis at 5.882 ns with the drain rounds'
23 cells.

In run r29, the sign-off of release 1.5, the figures were the same, with 106
compare points left to random simulation on each level.

In run r24, the whole sign-off of release 1.4 from clean clones of commit
238bb7c, the bench passed 16 of 16 items on each level, gate simulation 24
of 24, coverage 100% of lines and 99.1% of branches, the mutant check 29 of
30 and 17 of 20 with survivors 9, 97, 99 and 106, and the faults check caught
both planted faults; ``make unit`` passed every unit test. On ``og2deq_170``
the gate simulation ran on its own netlist, synthesized at 5.882 ns, and the
rtl check left 105 of 44,499 compare points to random simulation (106 on the
base and the 140 MHz revision).

In run r20, the whole sign-off of release 1.3 from clean clones of commit
f518a1a, the bench passed 16 of 16 items on each revision, gate simulation
24 of 24, coverage 100% of lines and 99.1% of branches, the mutant check 29
of 30 and 17 of 20 with the same four survivors, and the faults check caught
both planted faults; ``make unit`` passed every unit test. Release 1.3
changes no RTL, so these are the figures of run r17 again. The figures below
are of earlier runs.

In run r10, the whole sign-off of both revisions from a clean clone of commit
3237499, the bench passed 16 of 16 items, gate simulation 24 of 24, coverage
100% of lines and 99.1% of branches, and the mutant check 29 of 30 and 17 of
20, with 9, 97, 99 and 106 surviving as above. The sign-off of the 170 MHz
revision's netlist (run r12) gave the same: bench 16 of 16, gate simulation
24 of 24 from three random starts and all ones, coverage 100% and 99.1%, and
mutants 29 of 30 and 17 of 20.

Last run on the RTL with the sign-off command (``--only lock,design,bench``),
on commit ``34c4bf9`` with the tests of Mutants added. All 12 runs pass, in
1.4 s of Verilator time for all twelve. ``symbols_per_kcycle`` is 1000. The
three reset runs passed from their random start. ``rst_cfg_n`` during a
``CTRL`` write kept the old value in 7 of 39 cycles and took the new one in 32,
and ``rst_rd_n`` during a ``STATUS`` read let the old value through in 16 of 26
cycles.

In the polled runs the first read that gave ``drained`` 1 was requested 39
(``gaps``), 101 (``roterr``) and 150 (``drain``) cycles after the last
decision. A copy of the RTL behind a wrapper that altered its outputs failed
``gaps``, ``roterr`` and ``drain`` as follows: decisions 400 cycles late gave
``drained 1 before the last decision``, ``drained`` hidden gave ``drained 0``
after the bound, ``in_flight`` held at 1 broke the inverse of ``drained``,
``in_flight`` held at 0 broke the model's value and the decision count, and
``rot_err`` hidden failed ``roterr``.

``+test=workload`` and ``+test=idle`` were also run on the stitched final
netlist, with the kit's SRAM model (``FUNCTIONAL``): in Verilator with cells
made from the kit's Liberty, from zero and from a random start, and in the
four-state simulator with the kit's cell models, with ``+xstrict``. All passed,
and the workload gave all 14464 decisions and ``symbols_per_kcycle`` 1000. The
previous testbench failed ``idle`` on that netlist in the four-state simulator,
with ``scan_out`` unknown in bit 8.
