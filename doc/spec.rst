Ogbomosho-2DEQ specification
============================

Ogbomosho-2DEQ (level ``og2deq``) is the detector partition of an eight-beam
archival optical read channel. It takes the beam-interleaved 8-bit samples of
timing recovery, equalizes each track in two dimensions toward a PR(1,2,2,1)
target, detects each track in ``LANES`` passes of a windowed 8-state max-log
BCJR with neighbor-track interference cancellation, and hands hard bits with
6-bit LLRs to the RLL and ECC decoder in input order. ``LANES`` is 3. The block
is flat, on IHP SG13G2, with twelve two-port 256 x 32 SRAMs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``). Ports, registers, resets and the drain as
seen from outside are given in the interface document. This document gives the
function exactly enough to build a bit-exact model from, then the
implementation.

Notation
--------

Beams are ``b`` = 0 to 7 and times ``k`` count rotations from the first rotation
after a ``clk_rd`` reset. Padding rotations count like real ones. Window ``j`` of
a beam holds the times 16j to 16j+15. ``sgn(v)`` is -1, 0 or 1. ``sat_n(v)``
clamps ``v`` to the n-bit two's complement range. ``v >>> n`` is an arithmetic
shift right, rounding toward minus infinity. A bit ``u`` maps to the symbol
``a = 2u - 1``.

Function
--------

Intake
~~~~~~

The intake builds rotations from the sample stream by the rules of the
interface document and passes each completed rotation, eight samples
``x_b[k]`` with a pad flag ``p_b[k]`` each, to the equalizer. Padding has
``x = 0`` and ``p = 1``. A rotation is passed at the cycle in which its last
sample or padding is added, so two rotations are at least 8 cycles apart.

While a drain is armed, the intake counts consecutive cycles with
``smp_valid`` low, from 0 after each valid sample and after each padding
insertion. When the count reaches 8 the held rotation is completed with
padding in every missing position, or a whole padding rotation is made if none
is held, and passed. Let ``R`` be the index of the last rotation that holds a
real sample. Padding stops once rotation ``16 (floor(R / 16) + 2 LANES) - 1`` has
been passed, which is the last rotation that the final lane's last job of
window ``floor(R / 16)`` waits for (see Lane schedule). If no real rotation has
been passed since the last reset or the end of the last drain, the drain
completes at once.

Front equalizer
~~~~~~~~~~~~~~~

For each beam ``b`` and time ``k``, with coefficients ``c_b[0..10]``:

* own-track inputs ``v_i = x_b[k - i]`` for i = 0 to 6,
* lower neighbor ``v_7 = x_{b-1}[k - 3]``, ``v_8 = x_{b-1}[k - 4]``,
* upper neighbor ``v_9 = x_{b+1}[k - 3]``, ``v_10 = x_{b+1}[k - 4]``,

where samples of times before 0, and of beams -1 and 8, are 0 and not padding.

::

   acc = sum over i of (c_b[i] >>> 6) * v_i
   y   = sat_8((acc + 32) >>> 6)
   q   = clamp((y + 16) >>> 5, -3, 3)
   e   = y - 32 q

``y_b[k]`` is the equalized sample, with pad flag ``p_b[k]``. Coefficients
have 16 bits with 12 fraction bits, and the FIR uses their upper 10 bits. A seed
(10 bits, 6 fraction bits) is loaded as ``seed << 6``. The update, taken after
the output, is

::

   c_b[i] = sat_16(c_b[i] - eq_step * sgn(e) * sgn(v_i))

for every tap toward an existing track, and is skipped whole when ``eq_step`` is
0 or any of ``x_b[k]`` to ``x_b[k-6]``, ``x_{b-1}[k-3]``, ``x_{b-1}[k-4]``,
``x_{b+1}[k-3]`` and ``x_{b+1}[k-4]`` (of existing tracks) is padding. Taps 7 and
8 of beam 0 and taps 9 and 10 of beam 7 are 0 at all times. The coefficients of
``(b, k + 1)`` are those after the update of ``(b, k)``. After a ``clk_rd``
reset every beam starts from the seeds.

Detection passes
~~~~~~~~~~~~~~~~

Lane ``L`` (1 to ``LANES``) makes pass ``L``. Its input for each beam and time is
a sample ``y``, an a-priori value ``la`` (6-bit) and the pad flag ``p``. Lane 1
takes ``y_b[k]`` from the equalizer with ``la = 0``. Lane ``L`` > 1 takes the same
``y_b[k]`` and the pad flag, passed on by lane ``L - 1``, with ``la`` equal to lane
``L - 1``'s extrinsic LLR ``ext_b[k]``.

**Cancellation.** Lane 1 uses ``z = y``. Lane ``L`` > 1 reads the soft symbols
``s_b[k]`` of lane ``L - 1`` and, with taps ``tlo_b[d]`` and ``thi_b[d]`` for
d = -1, 0, 1, forms

::

   est = sum over d of tlo_b[d] * s_{b-1}[k + d] + thi_b[d] * s_{b+1}[k + d]
   z   = sat_8(y - (est >>> 7))

A soft symbol of beam -1 or 8, of a time before 0, or of padding is 0. The taps
have 12 bits, and a seed (8 bits) is loaded as ``seed << 4``. The taps that job ``(b, j)`` uses (below) are those after every
update of job ``(b, j - 1)``.

**Branch metrics.** For a state ``s = 4 u_{k-1} + 2 u_{k-2} + u_{k-3}`` and an
input bit ``u``, the transition goes to ``s' = 4 u + (s >> 1)`` with the level

::

   lev(s, u) = 16 * (a + 2 a_{k-1} + 2 a_{k-2} + a_{k-3})

The weighted a-priori value is ``law = (la * apr_weight) >>> 3``. For a real
symbol

::

   bm     = min(31, (z - lev)^2 >> 6)
   apr(0) = max(0, law)
   apr(1) = max(0, -law)
   g(s, u) = min(31, bm + apr(u))

and for padding ``g = 0`` on every branch. Metrics are costs: lower is better.

**Windows.** A job ``(b, j)`` detects window ``j`` of beam ``b``.

* Forward: ``A_{16j}`` is the forward end state of job ``(b, j - 1)``, or all 0
  for ``j = 0``. For k = 16j to 16j+15,
  ``A_{k+1}[s'] = min over the two s with s' = 4u + (s >> 1) of A_k[s] + g_k(s, u)``.
  ``A_{16j+16}`` is the end state kept for job ``(b, j + 1)``.
* Acquisition: ``B_{16j+32}`` is all 0, and for k = 16j+31 down to 16j+16,
  ``B_k[s] = min over u of g_k(s, u) + B_{k+1}[4u + (s >> 1)]``, on the
  acquisition unit's own cancelled samples of window ``j + 1``.
* Backward: from ``B_{16j+16}``, for k = 16j+15 down to 16j, on the forward
  unit's cancelled samples,

  ::

     m0   = min over s of A_k[s] + g_k(s, 0) + B_{k+1}[s >> 1]
     m1   = min over s of A_k[s] + g_k(s, 1) + B_{k+1}[4 + (s >> 1)]
     raw  = m0 - m1
     app  = sat_6(raw)
     ext  = sat_6(raw - law)
     bit  = 1 if app > 0, else 0
     soft = sgn(app) * min(7, |app| >> 1)
     B_k[s] = min over u of g_k(s, u) + B_{k+1}[4u + (s >> 1)]

  For padding ``app``, ``ext``, ``bit`` and ``soft`` are 0.

**Canceller adaptation** (lanes ``L`` > 1). After the backward pass of job
``(b, j)``, for k = 16j+15 down to 16j, with the lane's own decisions
``a_k = 2 bit_k - 1``:

::

   e = z_k - 16 * (a_k + 2 a_{k-1} + 2 a_{k-2} + a_{k-3})
   tlo_b[d] = sat_12(tlo_b[d] + ic_step * sgn(e) * sgn(s_{b-1}[k + d]))
   thi_b[d] = sat_12(thi_b[d] + ic_step * sgn(e) * sgn(s_{b+1}[k + d]))

``z_k`` and the soft symbols are the forward unit's. The 6 and 4 bits that the
coefficients and taps carry below the ones in use keep one LMS step small
against the level spacing. With a step of one unit of the used bits, the
equalizer's decision-directed error drifted the coefficients into a closed eye
within a few hundred rotations in the reference model. Decisions of times 16j-1
to 16j-3 come from job ``(b, j - 1)``. An update is skipped when ``ic_step`` is
0, when ``k`` < 3, or when any of times ``k`` to ``k - 3`` of beam ``b`` is
padding. Taps toward beam -1 or 8 are 0 at all times. After a ``clk_rd`` reset
every beam starts from the seeds.

**Output.** The final lane's ``bit`` and ``app`` of every real symbol leave on
``dec_bit`` and ``dec_llr`` in the order of the interface document.

Modulo metrics
~~~~~~~~~~~~~~

The hardware keeps every metric in 8 bits modulo 256 and compares two metrics
by the sign of their 8-bit difference. Because ``g`` is at most 31 and every
state can be reached from any other in 3 steps, the spread of any metric vector
is at most 93, and any two candidates of one compare differ by at most 124, so
no compare sees a wrapped value. The LLR unit first takes each forward and
backward vector relative to its state 0, which is exact as a signed 8-bit value
in -93 to 93, then adds in 10 bits. A sum lies in -186 to 217 and ``raw - law``
in -431 to 431, which 10 bits hold. The decisions are therefore those of the
same recursion in full precision. The reference model computes both forms and
stops at the first difference.

Lane schedule
-------------

Jobs of a lane are taken in the order (0, 0), (1, 0) ... (7, 0), (0, 1) and
so on, so job ``(b, j)`` has the index ``n = 8 j + b``. A stage of a job lasts
one slot of 16 cycles. In the first slot of job ``n`` the forward unit runs
window ``j`` and pushes each symbol into the sample LIFO, and the acquisition
unit runs window ``j + 1``. In the next slot, while the forward and acquisition
units run job ``n + 1``, the backward unit runs job ``n``, popping the LIFO,
latest time first. A lane therefore sustains one symbol per cycle.

The window sequencer starts job ``(b, j)`` when the previous job has left the
forward stage and

* lane 1: window ``j + 1`` of beam ``b`` is in the window buffer, that is, the
  equalizer has given out ``(b, 16 j + 31)``;
* lane ``L`` > 1: lane ``L - 1`` has finished the backward stage of job
  ``(min(b + 1, 7), j + 2)``. That job wrote the soft symbols of beams ``b - 1``
  and ``b + 1`` up to time 16(j+2), one past the acquisition window, and,
  because jobs finish in order, windows ``j`` and ``j + 1`` of beam ``b``.

The final lane's job ``(7, j)`` thus waits for input window ``j + 2 LANES - 1``,
and the output of window ``j`` leaves after the final lane's job ``(7, j)``.
Gaps in ``smp_valid`` move these instants but not the order of jobs, and the
taps of beam ``b`` change only in the backward stage of its own jobs, which
finishes at least 6 slots before its next forward stage. The decisions
therefore depend on the samples and on where padding was inserted, never on the
gaps.

Latency
~~~~~~~

A decision of window ``j`` can leave once the intake has passed rotation
``16 (j + 2 LANES) - 1``, that is 96 to 111 rotations (768 to 888 symbols) after
its own rotation at ``LANES`` = 3. The slots of the three lanes and the
equalizer, and the reorder of one window of 128 decisions, add about 300
cycles. In sustained traffic a decision leaves about 1,100 symbol times after
its sample.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - register port
     - ``u_regs``
     - handshake, settings, command and status crossings, reset synchronizers
   * - intake
     - ``u_intake``
     - rotation builder and check, drain, padding
   * - front equalizer
     - ``u_eq``
     - 56-sample delay line, FIR, slicer, coefficient ring with LMS
   * - lane L
     - ``g_lane[L-1].u_lane``
     - window buffer, forward, acquisition and backward units, LLR unit, LIFO, end-state file, sequencer, canceller
   * - soft-symbol store
     - ``g_soft[L-1].u_ss``
     - between lanes L and L+1
   * - output
     - ``u_out``
     - reorder buffer, padding removal, decision port

Register port and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings registers live in ``clk_cfg``. A snapshot of all of them is taken
into a holding register that no reset clears, and a level request crosses to
``clk_rd`` through a two-stage synchronizer. The datapath loads its copy from the
holding register when the synchronized request is high and the intake holds no
partial rotation, and returns a level acknowledge. The holding register changes
only while no request is raised and no acknowledge is seen, so the copy never
loads a changing value, and a reset can only withdraw the request or the
acknowledge. After a ``clk_rd`` reset the datapath raises a reload request, and
the register port answers it with a new snapshot.

Commands cross the same way, as a level request that ``clk_rd`` acts on once at
its rising edge. Status reads cross as a level request, and the ``clk_rd`` side
captures the status into a holding register that no reset clears and that
changes only at the rising edge of a new request, then raises a level
acknowledge. A ``clk_rd`` reset withdraws that acknowledge. The holding register
is captured again only after the datapath has reloaded its settings, which takes
longer than the two ``clk_cfg`` cycles in which a withdrawn acknowledge can still
be seen, so the register port never captures a changing value.

Intake and equalizer
~~~~~~~~~~~~~~~~~~~~

The intake holds the rotation in eight 8-bit registers with pad flags and passes
it as a whole. The equalizer shifts the rotation into its delay line of seven
rotations (56 samples) and computes the eight beams in the next eight cycles,
one a cycle, through a pipelined FIR of 11 products. The coefficient ring holds
the 8 beams' sets and advances with each beam, so a beam's set is read, updated
and written back before it comes round again 8 cycles later.

Lane
~~~~

Each lane has a window buffer, a forward-metric pair of two SRAMs, a sample
LIFO of two banks of 16 entries, an end-state file of 8 vectors, its sequencer,
and in lanes after the first the canceller taps of 8 beams (48 taps) with their
LMS and a history of the last 3 decisions and pad flags of each beam.

* The forward unit reads two symbols a word from the window buffer on
  alternate cycles, reads the soft symbols that it needs, cancels, computes the
  branch metrics in a pipeline ahead of the add-compare-select (ACS) loop, and
  runs the 8-state ACS once a cycle. It writes ``A_k`` for the 16 times of the
  window to the forward-metric pair and pushes each symbol into the LIFO: the
  sample ``y``, the cancelled sample ``z``, ``la``, the signs of the two soft
  symbols of time ``k``, and the pad flag. The signs of times ``k - 1`` and
  ``k + 1`` are those of the neighboring entries, so only the two at the
  window's edges are kept once per job, which gives the six signs of every
  symbol with about 340 fewer flip-flops a lane.
* The acquisition unit reads window ``j + 1`` on the other cycles and runs its
  own cancellation and ACS, starting from equal metrics.
* The backward unit pops the LIFO, reads ``A_k`` from the pair, and runs its ACS
  once a cycle. The LLR unit follows it in a pipeline, and the soft mapper and
  the LMS follow the LLR unit.
* Lane ``L`` writes ``y``, ``ext`` and ``p`` of each symbol into the window buffer
  of lane ``L + 1``, and its soft symbols, eight to a word, into the soft-symbol
  store. The final lane writes its decisions into the output reorder buffer.

Output
~~~~~~

The output unit reads window ``j`` from the reorder buffer once the final lane
has finished job ``(7, j)``, one word of four decisions every 4 cycles, and
drives each real decision on the decision port. It can start window ``j`` before
window ``j - 1`` has gone only in the sense that the buffer holds both.

Memories
--------

Every SRAM is a two-port 256 x 32 macro behind a wrapper. A write enables only
the bits of its bit mask. Read data appears after the clock edge that takes the
read, and is registered beside the macro's pins, in a register clocked only when
the port reads. ``A_DLY`` and ``B_DLY`` are 1 and the BIST inputs 0. No address
is read in the cycle in which it is written, because the macros have no
collision handling.

.. list-table::
   :header-rows: 1

   * - Store
     - Word
     - Address
     - Port A
     - Port B
   * - window buffer (1 a lane)
     - [15:0] time 2m, [31:16] time 2m+1; each entry [7:0] ``y``, [13:8] ``la``, [14] ``p``
     - ``32 b + 8 (j mod 4) + (k mod 16) / 2``
     - one entry a cycle, by bit mask: the equalizer for lane 1, the previous lane's backward unit otherwise
     - reads, the forward and acquisition units on alternate cycles
   * - forward-metric pair (2 a lane)
     - SRAM a: ``A_k[0..3]``, SRAM b: ``A_k[4..7]``, 8 bits each, state 0 in [7:0]
     - ``16 (n mod 2) + (k mod 16)``
     - the forward unit writes one vector a cycle
     - the backward unit reads one vector a cycle
   * - soft-symbol store (between lanes)
     - eight 4-bit soft symbols of one beam, time ``8 m + i`` in bits [4i+3:4i]
     - ``32 b + (k / 8 mod 32)``
     - the next lane's forward unit reads
     - the next lane's acquisition unit reads on odd cycles of the global phase, and the writing lane writes on even cycles
   * - output reorder buffer
     - four decisions of one time, beam ``4 h + i`` in bits [8i+7:8i], each [5:0] ``app``, [6] ``bit``, [7] ``p``
     - ``32 (j mod 8) + 2 (k mod 16) + h``
     - the final lane writes one byte a cycle, by bit mask
     - the output unit reads one word every 4 cycles

The window buffer holds 4 windows of each beam, the forward-metric pair the
windows of two consecutive jobs, the soft-symbol store the last 32 blocks of 8
times of each beam, and the reorder buffer 8 windows. The global phase is one
bit that toggles every ``clk_rd`` cycle from the ``clk_rd`` reset on.

Clocking
--------

``clk_rd`` feeds root clock gates, each a wrapper of ``sg13g2_slgcp_1``, for the
equalizer, each lane, each soft-symbol store and the output unit. A gate is
enabled while its unit has a job running or ready to start, or a write pending,
never merely because it holds symbols. Each SRAM port is clocked from the gate
of the unit that drives it: a window buffer's port A from the writing unit, its
port B from its own lane. A soft-symbol store has its own gate, enabled while
either its writing lane or its reading lane has a job running or ready. The
intake, the sequencers and the ``clk_rd`` side of the register port are never
gated. The equalizer's and the lanes' gates are also held open while
``clk_rd``'s reset is asserted, so that the SRAM wrappers' read flags, which
have no reset, are clocked clear, and so that a simulation that starts with the
reset already low, which has no falling edge to act on, still clocks every
register behind the gates into its reset state. Without it, lanes 2 and 3 ran
from a random start state after reset in the bench's reset runs. Synthesis infers further gates for register enables. Every gate, root or
inferred, has its test enable on ``scan_en``, so that every flip-flop shifts in
the ``shift`` mode.

Insertion delay is at most 3.0 ns and skew at most 0.6 ns over every ``clk_rd``
sink, flip-flops and SRAM clock pins alike, at the slow corner.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_rd``
     - ``clk_cfg``
   * - ``func``
     - 0
     - 0
     - 7.407 ns (7.142 ns in the ECO revision)
     - 20 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns

In ``shift`` the clock gates are held open, the reset synchronizers are
bypassed so that the reset ports act directly, and the SRAM enables are held
low. Chains 0 to 7 hold the ``clk_rd`` flip-flops and chain 8 the ``clk_cfg``
ones.

Timing budgets
--------------

Every register-to-register path is planned at 6.0 ns or less at the slow corner
before derates. At 7.142 ns this leaves 7.142 - 0.2 (uncertainty) - 0.32 (scan
flip-flop setup) = 6.62 ns, and a 6.0 ns path derated by 5% takes 6.3 ns, which
leaves about 0.3 ns for clock-path derates. The ACS loop of each unit is one
8-bit add, one 8-bit compare and one select, with its branch metrics registered.

SRAM read data leaves the macro 5.25 to 5.43 ns after its clock at the slow
corner, which is why it is registered beside the pins with nothing in front.
SRAM inputs need up to 0.85 ns of hold on address and controls and 0.96 to
1.20 ns on write data and mask at the slow corner, and 0.35 to 0.45 ns at the
fast one, on about 830 pins. The SRAM clock pins are therefore taken from an
earlier level of the tree, within the skew target, and the remainder is met by
hold buffers.

The sample inputs have 7.407 - 2.9 - 0.2 = 4.3 ns to their first register, and
the decision outputs 7.407 - 3.6 - 0.2 = 3.6 ns from theirs. Both are driven and
taken directly by registers beside the pins. The register port has 20 - 9 - 0.5
= 10.5 ns each way.

Sizes
-----

The plan's unit estimates added to about 33,000 cells at ``LANES`` = 3 and
41,700 at 4. The first synthesis of the full RTL gave these counts:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Without buffers and ties
     - Flip-flops
     - Standard-cell area
     - SRAM area
   * - 3
     - 69,453
     - 65,415
     - 13,584
     - 1.185 mm2
     - 1.155 mm2 (12)
   * - 4
     - 92,828
     - 87,394
     - 17,993
     - 1.577 mm2
     - 1.540 mm2 (16)

3 is nearer 32,000 and is kept. The planned size is therefore about 65,000
logic cells. Both counts are about twice the estimates, because the storage
that the plan gives each unit is mostly flip-flops: a middle lane holds about
4,200 (LIFO, end-state file, 48 taps of 12 bits, metric registers and
pipelines) and the equalizer 2,350, of which its 16-bit coefficient ring takes
1,408. Every IHP flip-flop has a reset and takes about 50 um2 before the scan
swap and 64 um2 after it.

At 53% utilization and 1.4:1 the standard cells and SRAMs give a core of
2,487 by 1,777 um, larger than the plan's 2,230 by 1,590 um. The SRAM columns
(703 um each) leave 356 um west of them, a spine of 395 um and 330 um east,
and the three channels between the rows are 318 um high.

RTL freeze
----------

The RTL is frozen at commit ``34c4bf9``. The whole sign-off run of that RTL
on the routed layout (run r07) passed every check. It showed 1.383 ns of setup
slack at 7.407 ns and 0.042 ns of hold slack, a layout routed without
violations, 99.7% of lines and 98.7% of branches covered, and no unlisted
unread input, constant output, latch, loop or crossing, so no report called
for a further change. The last change before the freeze rewrote the
canceller's history write one beam at a time, with the same function and the
same synthesized netlist, so that the RTL reads alike in Yosys and in the
simulator (run r06).

After the freeze an RTL change needs a reason from a report, a review or a
failing test, given in its commit message and in the run records.
