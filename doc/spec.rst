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

While a drain is armed, the intake counts consecutive cycles with ``smp_valid``
low, from the cycle in which the drain is taken, that cycle included, and from 0
again after each valid sample and each padding insertion. When the count reaches
8 the held rotation is completed with padding in every missing position, or a
whole padding rotation is made if none is held, and passed. Let ``R`` be the
index of the last rotation that holds a real sample. Padding stops once rotation
``16 (floor(R / 16) + 2 LANES) - 1`` has been passed, which is the last rotation
that the final lane's last job of window ``floor(R / 16)`` waits for (see Lane
schedule). Padding also stops once no real sample is held and no real rotation
has been passed since the last reset or completed drain, and an armed drain
inserts at least one padding rotation.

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
``dec_bit`` and ``dec_llr`` in the order of the interface document. On its way
into the reorder buffer the final lane's ``app`` is clipped to -31 to +31
(-32 becomes -31), so that the decoder's 5-bit magnitude can hold every value
and both decisions carry the same weight at saturation. Nothing else sees the
clip: ``bit``, ``ext``, ``soft`` and the a-priori values are formed from the
unclipped ``app``.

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
``16 (j + 2 LANES) - 1``, that is 80 to 95 rotations (640 to 760 symbol times)
after its own rotation at ``LANES`` = 3, and 112 to 127 at ``LANES`` = 4.

From the cycle in which the intake passes that rotation, lane 1 starts its job
``(7, j + 2 LANES - 2)`` within 128 cycles, behind the equalizer and the seven
other jobs of that window, and ends it at most 48 cycles later. Each further
lane adds 74 cycles, and the output unit drives the window's decisions from 6 to
133 cycles after the final lane's job ``(7, j)`` ends. Window ``j``'s last
decision therefore leaves at most 457 cycles after that pass at ``LANES`` = 3
and at most 531 cycles after it at ``LANES`` = 4. Its first decision leaves at
least 322 and 396 cycles after it, at full rate, and gaps never make it earlier.
The intake registers the sample port, so the pass is one cycle after the
rotation's last sample is on the port (run r27). In sustained traffic a decision
leaves about 1,100 symbol times after its sample.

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

``ID`` reads 0x4F32_0302: the code 0x4F32, the number of lanes and the
revision, which is 2 from release 1.2, whose ``dec_llr`` never carries -32.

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
     - four decisions of one time, beam ``4 h + i`` in bits [8i+7:8i], each [5:0] ``app`` clipped to -31 to +31, [6] ``bit``, [7] ``p``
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

Root gates at rest
~~~~~~~~~~~~~~~~~~

The block is at rest from the first ``clk_rd`` edge at which both resets are
high, ``smp_valid`` and ``dec_valid`` are low and no register write is
requested (``cfg_req`` and ``cfg_we`` not both high), for as long as that
holds. Each root gate's enable falls, and stays low, within the number of
``clk_rd`` cycles after the block comes to rest that the table gives. The
idle-power target rests on these bounds. Each bound stands above the longest
fall that the twelve bench runs show on the RTL (``make root-gates``, every run
ending with 400 cycles at rest).

.. list-table::
   :header-rows: 1

   * - Root gate
     - Bound (``clk_rd`` cycles)
     - Longest fall in the bench runs
   * - Equalizer
     - 64
     - 43
   * - Each lane
     - 300
     - 165
   * - Each soft-symbol store
     - 300
     - 165
   * - Output unit
     - 160
     - 118

The equalizer's gate stays open until its pipeline has emptied and its
coefficient ring is back at its rest position; a lane's and a store's until the
last job that the lane's credit allows has ended.

Insertion delay is at most 3.0 ns and skew at most 0.6 ns over every ``clk_rd``
sink, flip-flops and SRAM clock pins alike, at the slow corner.

SRAM read ports at 170 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 135 and 140 MHz levels take each SRAM clock pin from the earliest strong
net of its gate's branch within 300 um whose driver is at most 0.5 ns before
the latest flip-flop (see Timing budgets). The 170 MHz grade ``og2deq_170``
is built again from the RTL at 5.882 ns, and its clock-tree stage places the
SRAM read ports' clocks by the plan below (``flow/sram_read_clock.tcl``,
with ``CLOCK_PLAN=sram_read``). The plan finds the SRAM clock pins, the read
registers behind each port's data pins and the branch of each port's gate by
query.

A read lands in the wrapper's read register beside the pins with no cell in
between. With the 5% derates its setup slack at the slow corner is

.. math::

   S = T - U - t_{su} - 1.05\,t_{co} - A_s + \tfrac{0.95}{1.05} A_r + \tfrac{0.10}{1.05} A_c

where ``T`` is 5.882 ns, ``U`` the 0.2 ns of uncertainty, ``t_su`` about
0.32 ns for the read register's scan flip-flop, ``t_co`` the macro's
clock-to-output before derates, and ``A_s``, ``A_r`` and ``A_c`` the late
arrivals (derated, as the reports give them) at the macro's clock pin, at the
read register's clock pin and at the point where the two clock paths part,
whose derate is returned. At ``t_co`` = 5.29 ns the first four terms come to
-0.193 ns. Each 0.1 ns by which the read register's clock comes later gains
0.090 ns, and each 0.1 ns by which the macro's clock comes earlier gains
0.1 ns, less the credit lost when that moves the parting point up the tree.

In the 170 MHz ECO revision of release 1.3, on its base's tree, the read
ports stood as follows on the flow's extraction. The macro's clock-to-output
is 5.29 to 5.30 ns on a read port at clock slews of 0.04 to 0.05 ns, and
5.27 ns on a write-only port, whose data pins carry no load.

.. list-table:: Read ports of the 170 MHz ECO revision at 5.882 ns (slow corner)
   :header-rows: 1

   * - SRAM, port
     - ``A_s`` (ns)
     - ``A_r``, earliest (ns)
     - Read slack (ns)
   * - lane 1 forward-metric a, B
     - 1.852
     - 2.079
     - -0.023
   * - lane 1 forward-metric b, B
     - 1.849
     - 2.072
     - -0.040
   * - lane 1 window buffer, B
     - 1.847
     - 2.077
     - -0.016
   * - lane 2 forward-metric a, B
     - 1.863
     - 2.071
     - -0.039
   * - lane 2 forward-metric b, B
     - 1.858
     - 2.073
     - -0.017
   * - lane 2 window buffer, B
     - 1.856
     - 2.087
     - -0.017
   * - lane 3 forward-metric a, B
     - 1.918
     - 2.132
     - -0.023
   * - lane 3 forward-metric b, B
     - 1.876
     - 2.057
     - -0.094
   * - lane 3 window buffer, B
     - 1.914
     - 2.100
     - -0.078
   * - soft-symbol store 1, A and B
     - 1.920
     - 2.101, 2.113
     - -0.066, -0.052
   * - soft-symbol store 2, A and B
     - 1.779
     - 2.051, 2.117
     - +0.035, +0.095
   * - reorder buffer, B
     - 1.927
     - 2.146
     - -0.006

The latest flip-flop there arrived at 2.209 ns, so the read registers lay
0.06 to 0.16 ns before it and the macro clocks 0.28 to 0.43 ns before it.
By the equation a read port needs ``A_r - A_s`` of 0.36 to 0.40 ns for a
margin of 0.1 ns, and had 0.18 to 0.34 ns.

The plan closes each read port in this order:

#. The read registers come first. Each clock net that feeds a port's read
   registers gets a buffer of its own among them, then more, for as long as
   the registers stay at or before the latest ``clk_rd`` flip-flop. A buffer
   that would take them past it is swapped for a stronger one, which adds
   less delay, and is taken out if none fits. This costs no skew and keeps
   the common path, and with it the credit.
#. What remains comes from the macro's clock. A read port whose read slack is
   still under 0.1 ns on the placement estimate takes its tap from an earlier
   net of its gate's branch, through the tap cell (``buf_16``, ``buf_8``,
   ``buf_4``, ``buf_2``, ``buf_1`` or ``dlygate4sd1_1``) that gives the best
   read slack while its clock pin stays no earlier than 0.47 ns before the
   latest flip-flop. A port whose earliest net is its gate's own output may
   take that net with no tap cell. A weaker cell on an earlier net lands
   between the levels of the tree, which lie about 0.15 ns apart.
#. Each port has a tap of its own, so a read port can move without its
   SRAM's other port. The ten write-only ports (the window buffers',
   forward-metric stores' and reorder buffer's A ports) keep the base's
   taps, since an earlier clock only costs them setup.

The skew over every ``clk_rd`` sink is the latest flip-flop against the
earliest SRAM clock pin. The plan keeps the SRAM clock pins within 0.47 ns of
the latest flip-flop at the clock-tree stage, and routing added 0.04 to
0.08 ns in the trials (run r23), which leaves at least 0.05 ns of the 0.6 ns
limit. In run r32 the tree stage showed 0.482 ns and the routed skew is
0.558 ns.

An SRAM clock that comes earlier by ``x`` costs each path into that port
``0.95 x`` of setup plus the credit lost where its common path now ends, and
gains its input hold at most ``1.05 x`` less that credit. Every read port
also takes address and enables, and the soft-symbol stores' B ports take
write data. The inputs had 2.38 ns or more of setup slack in the ECO
revision, and the plan moves a clock pin at most 0.30 ns earlier than the
base's rule puts it on the same tree (run r23), so the write side is not at
risk. The hold buffers are not trimmed from the base's: the flow repairs
hold after the tree to a margin of 0.1 ns on the new arrivals. A read register whose
clock comes later by ``y`` leaves its own output paths (into the lanes, the
soft-symbol readers and the output unit) ``0.95 y`` less, so each must have
that much slack before the delay, about 0.1 ns for one leaf buffer, and setup
repair after the tree covers any that do not.

In ``shift`` the SRAM enables are held low, so no read or write path is
timed through the macros, and the chains shift at 40 ns. The plan moves no
root gate and no enable of one, so the gates' enable checks keep the base's
structure, and sign-off times both modes.

The grade's sign-off (run r32, ``make sram-ports-170`` on the sign-off
command's parasitics, ``runs/og2deq_170_sram_ports.csv``) gives each port the
following. Arrivals are late arrivals at the slow corner on the sign-off
command's extraction, which puts every clock arrival about 0.05 ns later than
the flow's own.

.. list-table:: SRAM ports of ``og2deq_170`` at 5.882 ns (run r32)
   :header-rows: 1

   * - SRAM
     - Port
     - Tap cell
     - ``A_s`` (ns)
     - ``t_co`` (ns)
     - ``A_r`` (ns)
     - Read slack (ns)
     - Input setup slack (ns)
     - Input hold slack, fast (ns)
   * - lane 1 forward-metric a
     - A, write
     - base
     - 1.718
     - 5.268
     -
     -
     - 3.110
     - 0.090
   * -
     - B, read
     - ``dlygate4sd1_1``
     - 1.605
     - 5.299
     - 1.922 to 2.000
     - 0.059
     - 3.084
     - 0.082
   * - lane 1 forward-metric b
     - A, write
     - base
     - 1.714
     - 5.267
     -
     -
     - 2.010
     - 0.064
   * -
     - B, read
     - none
     - 1.581
     - 5.305
     - 1.923 to 1.947
     - 0.084
     - 2.322
     - 0.132
   * - lane 1 window buffer
     - A, write
     - base
     - 1.858
     - 5.275
     -
     -
     - 2.664
     - 0.083
   * -
     - B, read
     - ``buf_4``
     - 1.528
     - 5.292
     - 1.938 to 1.999
     - 0.161
     - 4.202
     - 0.106
   * - lane 2 forward-metric a
     - A, write
     - base
     - 1.726
     - 5.267
     -
     -
     - 3.071
     - 0.086
   * -
     - B, read
     - ``dlygate4sd1_1``
     - 1.658
     - 5.301
     - 1.938 to 2.070
     - 0.005
     - 1.946
     - 0.156
   * - lane 2 forward-metric b
     - A, write
     - base
     - 1.666
     - 5.266
     -
     -
     - 3.070
     - 0.091
   * -
     - B, read
     - ``buf_16``
     - 1.567
     - 5.291
     - 1.946 to 2.069
     - 0.136
     - 1.273
     - 0.080
   * - lane 2 window buffer
     - A, write
     - base
     - 1.724
     - 5.267
     -
     -
     - 3.792
     - 0.080
   * -
     - B, read
     - ``buf_4``
     - 1.563
     - 5.293
     - 1.962 to 2.006
     - 0.145
     - 3.875
     - 0.127
   * - lane 3 forward-metric a
     - A, write
     - base
     - 1.827
     - 5.267
     -
     -
     - 3.021
     - 0.085
   * -
     - B, read
     - none
     - 1.532
     - 5.314
     - 1.886 to 2.021
     - 0.082
     - 3.409
     - 0.228
   * - lane 3 forward-metric b
     - A, write
     - base
     - 1.664
     - 5.267
     -
     -
     - 1.645
     - 0.090
   * -
     - B, read
     - none
     - 1.539
     - 5.308
     - 1.884 to 2.038
     - 0.083
     - 3.528
     - 0.058
   * - lane 3 window buffer
     - A, write
     - base
     - 1.948
     - 5.267
     -
     -
     - 4.103
     - 0.092
   * -
     - B, read
     - none
     - 1.533
     - 5.316
     - 1.881 to 2.004
     - 0.071
     - 3.966
     - 0.091
   * - soft-symbol store 1
     - A, read
     - ``buf_16``
     - 1.615
     - 5.292
     - 2.023 to 2.056
     - 0.159
     - 3.949
     - 0.093
   * -
     - B, read and write
     - ``buf_16``
     - 1.616
     - 5.291
     - 2.003 to 2.046
     - 0.147
     - 3.751
     - 0.071
   * - soft-symbol store 2
     - A, read
     - ``buf_16``
     - 1.563
     - 5.290
     - 1.946 to 2.008
     - 0.139
     - 3.967
     - 0.077
   * -
     - B, read and write
     - ``buf_16``
     - 1.564
     - 5.290
     - 1.951 to 2.002
     - 0.145
     - 3.234
     - 0.088
   * - reorder buffer
     - A, write
     - base
     - 1.666
     - 5.267
     -
     -
     - 4.204
     - 0.090
   * -
     - B, read
     - none
     - 1.610
     - 5.303
     - 1.948 to 1.982
     - 0.100
     - 3.995
     - 0.107

At the clock-tree stage (run r23) the plan moved the read ports' SRAM clocks
0.06 to 0.29 ns earlier than the base's rule put them on the same tree, and
the earliest read register of each port 0.00 to 0.05 ns later. The read
registers already lay within 0.12 ns of the latest flip-flop, and on most
of their leaves even the strongest buffer would have taken them past it, so
30 leaf buffers fitted and most of the offset came from the SRAM clocks,
within the skew that the plan leaves them.
The write-only ports' clocks moved by 0.03 ns or less.

The read ports' clock-to-output is 5.29 to 5.32 ns, the higher figures at the
slower slews (0.07 to 0.13 ns) of a delay cell or of a gate's output net
taken directly. Every read closes, by +0.005 ns at the worst (lane 2's
forward-metric a port, tapped through a delay cell). The read registers' own
output paths keep +0.376 ns or more, the inputs of every port keep 1.273 ns
or more of setup slack, and input hold at the fast corner is +0.058 ns or
more. On the flow's extraction, which ``make clock-report-170`` reads, the
routed skew over every ``clk_rd`` sink is 0.558 ns at the slow corner, from
1.470 to 2.028 ns (run r32).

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
     - 7.407 ns (7.142 ns in ``og2deq_eco140``, 5.882 ns in ``og2deq_170``)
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

Floorplan
---------

The block is a rectangle of 2,507.52 by 1,799.28 um. Its twelve SRAMs stand
in two columns of six rows, with their pin edges facing three east-west
channels, one for each lane. Samples enter on the west edge, pass through the
intake and the equalizer in the west region, go from lane to lane northward
from channel 1 to channel 3, and leave as decisions on the east edge. The
figures read from the layout are those of the layout built in run r05 and
signed off in run r08.

Outline
~~~~~~~

The core is sized from the synthesized netlist at 53% utilization, counting
standard cells and SRAMs, with a width of 1.4 times its height. The height is
rounded to whole rows of 3.78 um and the width to whole sites of 0.48 um. A
margin of 10 um, rounded up to whole sites and rows, keeps the pin shapes and
their first wires clear of the rows. With the netlist of the frozen RTL
(69,409 cells, run r08):

::

   cells + SRAMs  1,184,818 + 12 x 702.83 x 136.97  = 2,340,018 um2
   core target    2,340,018 / 0.53                  = 4,415,128 um2
   core height    sqrt(4,415,128 / 1.4) = 1,775.86  -> 470 rows    = 1,776.60 um
   core width     1.4 x 1,776.60 = 2,487.24         -> 5,182 sites = 2,487.36 um
   margin         10 um -> 21 sites = 10.08 um west and east
                         -> 3 rows = 11.34 um south and north
   die width      2,487.36 + 2 x 10.08 = 2,507.52 um
   die height     1,776.60 + 2 x 11.34 = 1,799.28 um

.. list-table::
   :header-rows: 1

   * - Figure (run r08)
     - Value
     - Target
   * - core
     - 2,487.36 x 1,776.60 um (4,419,044 um2), 1.400 : 1
     - 1.4 : 1
   * - utilization at the floorplan
     - 52.95%
     - 53%
   * - die
     - 2,507.52 x 1,799.28 um (4,511,731 um2), 1.394 : 1
     - 4,500,000 to 4,525,000 um2, frozen at the RTL freeze
   * - utilization after routing, SRAMs included
     - 60.2% (1,503,107 um2 of standard cells)
     -

SRAM columns
~~~~~~~~~~~~

The SRAM macro is 702.83 um wide and 136.97 um high. All of its 372 signal
pins lie on one long edge (south when unrotated), on Metal2, and Metal1 to
Metal4 are blocked over the whole macro. Its supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) are north-south Metal4 stripes across the
macro. The macros are placed unrotated, so that each blocked strip runs
east-west along Metal5, the only signal layer that can cross it, and so that
the pin edge faces a channel. Odd rows are mirrored (MX), with their pins to
the north, and even rows are unrotated (R0), with their pins to the south.
Each pair of rows therefore faces one channel, rows 1 and 6 are flush with the
south and north core edges, and rows 2 and 3, and 4 and 5, turn their back
edges to each other 2 um apart. The macro's N-well and Metal4 reach its back
edge and its Metal2 comes within 0.03 um of it, so the gap must hold the
kit's NW.b1 (1.80 um of P-well between N-wells of different nets), which also
covers NW.b and the Metal2 and Metal4 spacings. The rows of cells are cut
5 um around every macro, which leaves no row in the gap, and a placement
blockage 10 um deep runs along each pin edge to keep the pin escapes free.

.. list-table::
   :header-rows: 1

   * - Row
     - Lower edge
     - Orientation
     - West column (x = 366.24 um)
     - East column (x = 1,464.48 um)
     - Faces
   * - 1
     - 11.34 um
     - MX
     - window buffer, lane 1
     - forward-metric store b, lane 1
     - channel 1
   * - 2
     - 465.235 um
     - R0
     - forward-metric store a, lane 1
     - soft-symbol store 1
     - channel 1
   * - 3
     - 604.205 um
     - MX
     - window buffer, lane 2
     - forward-metric store b, lane 2
     - channel 2
   * - 4
     - 1,058.10 um
     - R0
     - forward-metric store a, lane 2
     - soft-symbol store 2
     - channel 2
   * - 5
     - 1,197.07 um
     - MX
     - window buffer, lane 3
     - forward-metric store b, lane 3
     - channel 3
   * - 6
     - 1,650.97 um
     - R0
     - forward-metric store a, lane 3
     - output reorder buffer
     - channel 3

Channels, spine and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core width that the columns leave, 2,487.36 - 2 x 702.83 = 1,081.70 um, is
shared between the west region, the spine and the east region in the
proportion 270 : 300 : 250 of their nominal widths, and each edge is rounded
to whole sites. The height that the rows and the two back-edge gaps leave is
shared equally between the channels, (1,776.60 - 6 x 136.97 - 2 x 2.00) / 3 =
316.93 um, rounded down to the 5 nm grid for channels 1 and 2 (316.925 um). A
channel spans both columns and the spine between two facing rows.

.. list-table::
   :header-rows: 1

   * - Part (run r32)
     - Extent
     - Size
   * - west region
     - x = 10.08 to 366.24 um
     - 356.16 um wide
   * - spine
     - x = 1,069.07 to 1,464.48 um
     - 395.41 um wide
   * - east region
     - x = 2,167.31 to 2,497.44 um
     - 330.13 um wide
   * - channel 1
     - y = 148.31 to 465.235 um
     - 316.925 um high
   * - channel 2
     - y = 741.175 to 1,058.10 um
     - 316.925 um high
   * - channel 3
     - y = 1,334.04 to 1,650.97 um
     - 316.93 um high

The data flows from west to east and from south to north. The intake and the
equalizer sit in the west region beside the sample pins and write lane 1's
window buffer at the west end of channel 1. Each lane works in its own channel
among four SRAMs: its window buffer and forward-metric store a on the west
column, and its forward-metric store b and the soft-symbol store that it
writes on the east column. A lane's output to the next lane's window buffer,
and the next lane's reads of its soft-symbol store, cross to the next channel
through the spine or on Metal5 over the rows. Lane 3 writes the output reorder
buffer at the east end of channel 3, and the output unit drives the decision
pins on the east edge at the latitude of channel 3. The register port is
planned at the south end of the west region, beside its pins.

The floorplan and placement steps fix only the SRAMs, their keep-outs and the
port registers. The registers that take the sample pins or drive the decision
pins are kept in regions 40 um deep along their pins, reaching 20 um beyond
the end pins, and timing-driven global placement places every other cell. The
table gives where each unit's registers ended. Cells named after their unit,
nearly all of them registers, make up 59% of the cell area, and the other
cells carry no hierarchy in their names. The spine counts here only beside the
rows, outside the channels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned place
     - Register area by place (run r08)
   * - intake
     - west region
     - west region 97%
   * - front equalizer
     - west region
     - west region 89%, channel 1 10%
   * - register port
     - west region, south end
     - west region 61% over its whole height, channel 1 and spine 37%
   * - lane 1
     - channel 1
     - channel 1 69%, east region 17%, spine 11%
   * - lane 2
     - channel 2
     - channel 2 52%, channel 3 20%, spine 14%, channel 1 12%
   * - lane 3
     - channel 3
     - east region 48%, channel 3 39%, channel 2 8%, spine 5%
   * - soft-symbol stores 1 and 2
     - beside their SRAMs
     - channels 1 and 2, 98% each
   * - output
     - east region, latitude of channel 3
     - channel 3 87%, east region 13%

The placement follows the plan, except that about half of lane 3 (chiefly its
canceller taps and LIFO) and lane 1's forward unit went to the east region,
a fifth of lane 2 went to channel 3, and the register port spread over the
west region and the south end of the spine. The east region, planned for the
output unit alone, thus takes the overflow of lanes 1 and 3.

Cell density
~~~~~~~~~~~~

Each channel may reach a cell density of 60% after the scan swap, the clock
tree and repair. The floorplan starts at 53% utilization, and global placement
spreads the cells at a target density of 55%. Density is the area of the
standard cells inside a region (each cell's outline clipped to the region,
fillers and decaps excluded) over the area of the rows inside it, after the
cuts round the SRAMs and less the pin-edge blockages. The placement step
reports this measure and the floorplan check in CI holds the placed channels to
60%. The figures after the clock tree and after routing were measured on those
steps' DEF files with a short script that applies the same measure and gives
the placement report's figures exactly on the placed DEF.

.. list-table::
   :header-rows: 1

   * - Region (run r08)
     - Row area
     - Placed
     - Clock tree
     - Routed
     - Allowed
   * - west region
     - 628,103 um2
     - 42.0%
     - 43.5%
     - 43.6%
     -
   * - east region
     - 581,953 um2
     - 41.6%
     - 42.6%
     - 42.6%
     -
   * - channel 1
     - 544,890 um2
     - 47.5%
     - 49.1%
     - 49.2%
     - 60%
   * - channel 2
     - 544,888 um2
     - 49.4%
     - 51.2%
     - 51.3%
     - 60%
   * - channel 3
     - 544,890 um2
     - 49.7%
     - 51.7%
     - 51.7%
     - 60%
   * - spine beside the rows
     - 316,368 um2
     - 46.8%
     - 47.8%
     - 47.9%
     -
   * - whole core
     - 3,161,093 um2
     - 45.9%
     - 47.5%
     - 47.6%
     -

The standard-cell area grows from 1,184,818 um2 in the synthesized netlist to
1,381,992 um2 after the scan swap, 1,452,384 um2 after placement and repair,
1,500,658 um2 after the clock tree and its hold repair, and 1,503,107 um2
after routing, 27% in all. The fullest channel stays 8.3 points under the
density allowed.

Pins
~~~~

Pins are shapes of 0.2 by 0.72 um on the die edge, on Metal3 on the west and
east edges and on Metal2 on the south edge. The side pitch is eight Metal3
tracks and the south pitch five Metal2 tracks, which leaves free tracks
between neighbors for their escapes. ``clk_rd`` is at the core's mid-height
(y = 899.64 um) with the samples just south of it. The decisions are centred
on channel 3 (y = 1,492.51 um), beside the reorder buffer and the output unit.
The register port is centred under the west region and the test pins under
the spine (x = 1,266.78 um). The north edge has no pins. Buses run from bit 0
unless stated.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pitch
     - Span (run r32)
     - Order, from the south or west end
   * - samples, ``clk_rd``, ``rst_rd_n``
     - west
     - Metal3
     - 3.36 um
     - y = 859.32 to 903.00 um
     - ``smp_data`` from bit 7, ``smp_beam`` from bit 2, ``smp_valid``,
       ``clk_rd``, ``rst_rd_n``
   * - decisions
     - east
     - Metal3
     - 3.36 um
     - y = 1,475.88 to 1,509.48 um
     - ``dec_valid``, ``dec_beam``, ``dec_bit``, ``dec_llr``
   * - register port, ``clk_cfg``, ``rst_cfg_n``
     - south
     - Metal2
     - 2.40 um
     - x = 92.16 to 284.16 um
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
   * - test
     - south
     - Metal2
     - 2.40 um
     - x = 1,244.16 to 1,289.76 um
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - First strap
     - Extent (run r08)
   * - Metal1 rails
     - east-west
     - 0.44 um
     - 7.56 um, on the row edges, VDD and VSS alternating
     - core's south edge (VSS)
     - every row
   * - Metal5 straps
     - east-west
     - 1.6 um
     - 30 um, VDD 15 um north of VSS
     - VSS, 4 um above the macro's lower edge
     - over each SRAM only, 5 VSS and 4 VDD
   * - TopMetal1 straps
     - north-south
     - 4.0 um
     - 75.6 um, VDD 37.8 um east of VSS
     - VSS, 20 um east of the core's west edge
     - full core height, 33 of each net

The TopMetal1 straps are the block's supply pins, and via stacks join every
rail to every TopMetal1 strap that crosses it. Over an SRAM the Metal5 straps
cross all of the macro's Metal4 supply stripes (``VDDARRAY!`` is tied to VDD)
and the TopMetal1 straps above it, and are joined to both. Metal5 straps stop
at the SRAMs because Metal5 runs east-west like the rails, so straps on it
over the standard cells would carry no rail current. They would only take the
Metal5 tracks that the channel buses and the routes over the SRAM rows need,
and block the rail via stacks. Signals are routed on Metal2 to Metal5, over
the cells' Metal1 pins. The block has no shape on TopMetal2, which is left to
the SoC's grid, joining the TopMetal1 straps from above.

Static IR drop
~~~~~~~~~~~~~~

The sign-off command's ir check computes the static drop of each rail at the
workload's power, 177.4 mW at the typical corner (1.20 V), with ideal supplies
over the 33 VDD and 33 VSS TopMetal1 pin shapes. It therefore assumes that the
SoC holds every strap at its supply along its whole length. The drop in the
SoC's grid up to these pins is not included and adds to the block's.

.. list-table::
   :header-rows: 1

   * - Rail (run r32)
     - Worst drop
     - Worst point
     - Limit
   * - VDD
     - 0.966 mV (0.081%)
     - ``clk_rd`` buffer, west region beside row 2 (339.3, 468.3 um)
     - 3%
   * - VSS
     - 1.25 mV (0.104%)
     - a cell in the spine beside row 4 (1,454.5, 1,145.1 um)
     - 3%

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

Parasitic corners
-----------------

The layout is extracted once, with the platform's OpenRCX rules at the kit's
nominal model. The slow (1.08 V, 125 C) and fast (1.32 V, -40 C) SPEF files
take that capacitance times 1.12 and 0.88, by their ``*C_UNIT`` line, and keep
its resistance. The Liberty views, the flow's own timing and the ECO round
figures rest on these files. The sign-off command applies the same factors to
its own extraction with the kit's rules.

The factors follow the kit's own corner rules. The kit ships minimum, nominal
and maximum OpenRCX rule sets, and on the signal layers their ratios to the
nominal set are:

.. list-table::
   :header-rows: 1

   * - Part, Metal2 to Metal5
     - Maximum over nominal
     - Minimum over nominal
   * - coupling capacitance
     - 1.10 to 1.11
     - 0.87 to 0.94
   * - fringe capacitance
     - 1.12 to 1.18
     - 0.83 to 0.89
   * - wire resistance
     - 1.17
     - 0.83

A long net's capacitance is mostly coupling and fringe, so 1.12 and 0.88 lie
within the spread of the kit's corners for both parts and near its middle.
The SG13G2 Process Specification gives the spread behind them (section 2.17,
area capacitance 54 to 82 aF/um2 between Metal2 and Metal5, and section 2.13,
sheet resistance 73 to 103 mohm/sq).

What the factors leave out:

- Resistance is not scaled. The kit's corner rules move it by 17% with the
  metal's thickness and width, and metal resistance rises with temperature by
  about 3,500 ppm/K (SG13G2 Process Specification, section 2.13 and
  Attachment A), about 34% more at 125 C than at 27 C and 23% less at -40 C.
  The slow files therefore read wires faster than the worst metal at
  125 C would be, and the fast files slower than the best metal at -40 C.
- The flow's extraction takes 2 ohm per via cut, from the platform's RC
  settings, while the technology LEF and the sign-off command take 20 ohm, and
  the specification gives 5 to 20 ohm a cut (section 2.14).
- One factor applies to every layer and to coupling and fringe alike, and
  coupling is grounded at its extracted value, with no allowance for
  neighbours that switch the other way.

An estimate shows the size of the resistance terms. A 1.8 mm net on Metal5
of about 0.24 pF and 790 ohm has a wire delay of about 0.38 RC, or
80 ps with the slow factor. With 17% more resistance for the metal and 34%
for the temperature it takes about 125 ps. This is small against the setup
slack of the 135 and 140 MHz revisions, but no path was timed with it, and it
is not in the hold figures at the fast corner, where the resistance would be
lower than extracted.

Sizes
-----

The block's requirements estimate about 32,000 cells, and the plan's unit
estimates added to about 33,000 cells at ``LANES`` = 3 and 41,700 at 4. The
first synthesis of the full RTL (run r01) gave these counts:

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

3 is nearer 32,000 and is kept. Both counts are about twice the estimates,
because the storage that the plan gives each unit is mostly flip-flops: a
middle lane holds about 4,200 (LIFO, end-state file, 48 taps of 12 bits,
metric registers and pipelines) and the equalizer 2,350, of which its 16-bit
coefficient ring takes 1,408. Every IHP flip-flop has a reset and takes about
50 um2 before the scan swap and 64 um2 after it. The planned size was
therefore corrected at that synthesis from the estimate to about 65,000 logic
cells, the count without buffers and ties, and the sign-off limits hold that
figure. The outline that these areas give is derived in Floorplan.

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

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Release
     - Change
     - Reason
   * - ``b4420eb``
     - 1.2
     - ``dec_llr`` saturates at -31 and +31, clipped where the final lane's
       LLR enters the reorder buffer; ``ID[7:0]`` becomes 2
     - the review of the decision interface for release 1.1 found that
       ``dec_llr`` reached -32, which the decoder's 5-bit sign-magnitude
       input cannot hold, so the two decisions had unequal weight at
       saturation (runs r15 and r16)
   * - ``898d28b``
     - 1.5
     - the intake keeps ``real_seen`` when a new read ends a drain, and sets
       it when a read starts while a drain finishes
     - a read that ended a drain and then broke off left the earlier read's
       decisions inside with ``in_flight`` at 0, and the next drain completed
       at once without them; a read that started and broke off while a
       drain finished let ``drained`` rise before the earlier read's last
       decision (run r27)
   * - ``728595d``
     - 1.6
     - the drain window count stays at 0 instead of wrapping; ``real_seen``
       clears only when a drain completes, so a read that starts while a
       drain finishes keeps it as it was
     - a drain with nothing real inside whose padding rotation was the last
       of a window never set ``drained``, and a read that started and broke
       off while such a drain finished made the next drain pad (run r30)

ECO revisions
-------------

Every layout of release 1.7 starts from the routed layout of release 1.1, which
the flow rebuilds from the release 1.1 RTL (commit ``c078f7e``, taken from the
repository's history) byte for byte as in run r32. A functional round adds the
cells of the release 1.2 RTL change to it, which gives the release 1.2 base,
byte for byte as in run r32. A spare round adds the spare-cell clusters of
release 1.3 to that, which gives the release 1.3 base, byte for byte as in run
r32. Two more functional rounds, the
drain round and the empty drain round, add the intake changes of releases 1.5
and 1.6, and the result is the 135 MHz base revision ``og2deq``. The 140 MHz revision ``og2deq_eco140`` (``clk_rd`` at
7.142 ns) is made from that base by a timing ECO round. Every other target of
the specification applies at its own period, and the port budgets stay in ns.
Release 1.3 also made a 170 MHz revision ``og2deq_eco170`` (5.882 ns) this way,
which met 5.993 ns at best. Release 1.4 builds the 170 MHz grade again from the
RTL instead (170 MHz speed grade), and ``og2deq_eco170`` is no longer built or
signed off; commit ``42f6632`` (release 1.3) rebuilds it, and its figures below
are those of release 1.3.

Rules
~~~~~

- The functional round starts from the routed release 1.1 database, the spare
  round from the routed release 1.2 base, the drain round from the routed
  release 1.3 base, the empty drain round from the drain round and the timing
  rounds from the routed release 1.7 base.
  Floorplan, macros, power grid, clock gates and clock tree stay as they are.
- At most 4% of release 1.1's 83,553 instances (3,342) may be added, resized
  or moved. The count is taken against the release 1.1 DEF, so the
  functional, spare and both drain rounds' cells count in every revision
  (``make eco-budget-function`` for the base, ``make eco-budget``, and in
  release 1.3 ``make eco-budget-eco170``); removed cells are listed beside
  it, and no round removes any.
- Each round is a script on the database of the round before
  (``flow/eco_function.tcl``, ``flow/eco_spare.tcl``, ``flow/eco_drain.tcl``
  and ``flow/eco_drain_empty.tcl``, which share ``flow/eco_common.tcl``, then
  ``flow/eco.tcl``), and each revision's netlist is proved equal to the
  release 1.6 RTL (``make
  equivalence-function`` for the base, ``make equivalence-eco``, and in release
  1.3 ``make equivalence-eco170``).
- The round logs (``runs/function_rounds.csv``, ``runs/spare_rounds.csv``,
  ``runs/drain_rounds.csv``, ``runs/drain_empty_rounds.csv``,
  ``runs/eco140_rounds.csv``,
  ``runs/eco170_rounds.csv``) give each round's setup WNS and TNS at the slow
  corner and hold WNS at the fast corner, before and after, on extracted wires,
  the instances added, resized, moved and removed, and the round's layout
  counted against release 1.1.
- Each revision has its own sign-off configuration with a ``[frozen]`` table.
  ``og2deq`` and ``og2deq_eco140`` start from the release 1.1 DEF and keep
  ports, clock tree, pins, pin order, outline and placement (no start cell moved
  or removed). Their function has changed, so logic is not kept, and the
  equivalence checks against the resynthesized release 1.6 RTL stand for it. The
  clock-tree item counts each spare flip-flop as an added sink, though no clock
  reaches it, so both except the cells named ``spare_*``. In release 1.3
  ``og2deq_eco170`` started from the release 1.3 base DEF and kept logic, ports,
  clock tree, pins, pin order and outline.

Functional round
~~~~~~~~~~~~~~~~

``flow/eco_function.tcl`` makes the release 1.2 change on the routed release
1.1 database at 7.407 ns. It finds the registers of the change by name: the
final lane's ``app`` register and the reorder buffer's write data register
``rob_data_reg`` bits 0, 8, 16 and 24, and the register port's ``word``,
``state`` and ``cfg_rdata`` bits 0 and 1. It adds ten cells, rewires four
pins and routes only the nets on them.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells added
     - Rewired
     - Placed at (um)
   * - ``app`` -32 to -31 on the buffer's write side: bit 0 is set when
       ``app[5]`` is 1 and ``app[4:1]`` are 0
     - ``sg13g2_nor4_1``, ``sg13g2_a21o_1``
     - the ``nand2`` that gates ``app[0]`` into the four write data bits
     - (1455.84, 1651.86) and (1456.32, 1655.64), beside the final lane's
       write register at the north of its column
   * - ``ID`` revision 2: a read of word 0 outside the status state clears
       read data bit 0 and sets bit 1
     - two ``sg13g2_nor4_1`` and an ``sg13g2_nor2_1`` for word 0,
       ``sg13g2_nand3b_1`` for the state, ``sg13g2_and4_1``,
       ``sg13g2_nor2b_1``, ``sg13g2_a21o_1``
     - the ``D`` pins of ``cfg_rdata[0]`` and ``cfg_rdata[1]``
     - between (199.20, 22.68) and (279.84, 173.88), beside the register
       port at the south-west corner
   * - ``state[1]`` already drives the kit's limit of 8 loads
     - ``sg13g2_buf_1``, which drives the ``nand3b`` and the old load nearest
       to it
     - that load's input
     - (276.96, 158.76)

The clip sits between the ``app`` register and the write data register, not
between the reorder buffer's read data and ``dec_llr``, because those read
paths limit the 170 MHz revision and the write side has 4.7 ns of slack at
7.407 ns. Each new cell goes on the fill cells nearest to the middle of its
pins. Only the 17 fill cells under the new cells are taken out, and the gaps
beside them are filled again, so no start cell moves. The new cells alone are
legalized with every other cell locked, the wires of the 31 nets on them are
taken out and routed again, and a routing or antenna violation stops the
round. Release 1.2 carried no spare cells, so a change like this one after
the SoC's base layers were out would have needed new base layers; release 1.3
adds them (see Spare cells).

The round's netlist is proved equal to the release 1.2 RTL. The same proof
against the release 1.1 RTL fails at exactly six compare points, the next
state of ``cfg_rdata[0]``, ``cfg_rdata[1]`` and ``rob_data_reg`` bits 0, 8,
16 and 24 of the final lane, with no point undecided (run r16).

Spare cells
~~~~~~~~~~~

Release 1.3 adds clusters of unused cells to the routed base, so that a fix
found after the SoC's base layers are out needs new metal only. The spare
round (``flow/eco_spare.tcl``) adds them to the routed release 1.2 base,
before the timing rounds, so that all three revisions carry them.

*Mix.* A cluster holds what the fixes of this design have needed and what a
small change of its control logic needs. The functional round of release 1.2
used ``nor4``, ``a21o``, ``nand3b``, ``and4``, ``nor2b``, ``nor2`` and a
``buf_1`` that took a load from a register already at the fanout limit, and
the timing rounds used buffers and inverters of drive 2 and more.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - For
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a state bit: a scan flip-flop with reset, like the design's registers
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold
   * - ``sg13g2_xor2_1``
     - 1
     - a compare, a parity bit, an inversion under control
   * - ``sg13g2_nor4_1``
     - 1
     - a decode of four bits, as in the ID change
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms; with an inverter they give ``a21o``,
       ``nand3b`` and ``nor2b``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - two-input terms
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``, ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - drive for a long wire, and a copy of a net already at the fanout limit
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - the cluster's own constants

A cluster thus holds 12 spare cells and 4 tie cells, 16 instances, 55.68 um
of row (210.5 um2).

*Ties and clocks.* The 28 spare inputs of a cluster rest at the value that
leaves a gate's other inputs in charge where one value does: both ``nand2``
inputs, the ``o21ai``'s ``B1`` and the ``a21oi``'s ``A1`` high (4 pins, one
``tiehi``), and every other input low (24 pins, three ``tielo`` of 8 loads
each, the kit's fanout limit). The flip-flop's ``CLK``, ``SCE``, ``SCD`` and
``D`` are tied low and its ``RESET_B`` is held low, so it never switches, the
clock tree keeps its cells and sinks and the nine scan chains stay as they
are. A later fix that uses a spare flip-flop connects its ``CLK`` to the
nearest leaf net of its domain's tree that drives fewer than 8 loads, its
``RESET_B`` to the domain's synchronized reset and, to keep it testable, its
``SCE`` to ``scan_en`` and its ``SCD`` into a chain. Its sign-off then shows a
changed clock tree: that fix cannot keep ``clock_tree`` in its frozen check.

*Names.* Every spare and tie instance is named ``spare_cNN_KIND``, with NN the
cluster (00 to 55) and KIND one of ``flop``, ``mux2``, ``xor2``, ``buf4``,
``inv4``, ``nor4``, ``buf2``, ``a21oi``, ``o21ai``, ``inv2``, ``nand2``,
``nor2``, ``tielo0`` to ``tielo2`` and ``tiehi0``; the tie nets are
``spare_cNN_tielo0_net`` and so on. A later fix's frozen check names them
as ``spare_*``. The spares are marked do-not-touch in the database, so that
later timing rounds leave them as they are.

*Reach.* A spare that joins a path at distance d from the path's cells adds
about d of wire to the net that drives it and d to its own output. At the slow
corner a wire carries 0.1731 fF/um (the platform's estimate for signal wires)
x 1.12 = 0.194 fF/um, and the slow Liberty gives these delays per fF of load
at an input slew of 0.097 ns:

.. list-table::
   :header-rows: 1

   * - Cell
     - ps per fF (slow corner)
   * - a drive-1 cell driving the spare (``buf_1``, ``a21o_1``, ``and4_1``)
     - 4.35
   * - ``nand2_1``
     - 6.78
   * - ``nor4_1``
     - 18.51
   * - ``buf_4``, ``inv_4``
     - 1.09

A fix may spend 0.6 ns at the slow corner on the wire that a spare adds: a
path at the 140 MHz revision's worst setup slack (+1.118 ns, run r17) keeps
more than 0.5 ns. Through a ``nand2_1`` driven by a drive-1 cell the wire
costs (4.35 + 6.78) x 0.194 = 2.16 ps/um, so the reach is

::

   reach = 600 ps / 2.16 ps/um = 277 um

The wire's own resistance (2.07 ohm/um) adds about 15 ps at that length. A
``nor4_1`` output reaches less, (4.35 + 18.51) x 0.194 = 4.43 ps/um or 135 um at
the same cost, so a fix that drives a long output from it goes through the
cluster's ``buf_4``, which reaches 567 um.

*Count and spread.* On a square grid of pitch P no point is further than P
from a grid point along the routing grid, so the pitch is the reach,
P = 277 um. The core less the SRAMs and their 5 um halos is 4,419,044 -
12 x 712.83 x 146.97 = 3,161,881 um2, which a grid of that pitch covers with
3,161,881 / 277^2 = 41.2, so at least 42 clusters. The regions are not square,
and clusters go to them in proportion to their logic cells rather than their
area, so the round places them as below and checks the reach itself. With 52
clusters (1% of the 83,369 instances of release 1.1's layout in run r19, 832
cells) a cell lay 281 um from its nearest cluster, and with 56 clusters 264 um
(run r19). The plan
therefore takes 56 clusters, 896 instances, 1.07% of release 1.1's
instances. The 170 MHz revision then counts 10 + 896 + its timing round's
1,992 = 2,898 instances against release 1.1 (3.48%, under the 4% limit).

*Placement.* The regions are those of the floorplan: the west region (intake,
equalizer and register port) west of the SRAM columns, the east region
(output unit) east of them, and between them the three channels, each reaching
from the middle of the pair of rows below it to the middle of the pair above,
so that the spine beside the rows belongs to the nearer channel. Logic cells
are all placed cells but fill, antenna diodes and the SRAMs. Each region gets
clusters in proportion to its logic cells, largest remainders first. Within a
region, the cluster centres come from k-means over its logic cells, seeded
with the cell nearest the region's middle and then again and again the cell
farthest from every seed, moved ten times to the mean of their cells and then
up to thirty times to the middle of their cells' diagonal extent (the point
with the least largest distance along the routing grid), keeping the step
with the smallest largest distance. Each centre then moves to the logic cell
nearest to it. A cluster's cells go one by one, the widest first, onto the
fill cells nearest its centre, never over an SRAM, inside its 5 um halo or in
a placement blockage (the 10 um keep-outs along the pin edges). The round
fails if any logic cell lies further than the reach from the middle of its
nearest cluster.

.. list-table::
   :header-rows: 1

   * - Region (run r32)
     - Logic cells
     - Clusters
     - Largest distance to a cluster
   * - west region
     - 13,603
     - 9
     - 244.5 um
   * - channel 1
     - 17,466
     - 12
     - 234.3 um
   * - channel 2
     - 17,557
     - 12
     - 233.0 um
   * - channel 3
     - 21,015
     - 14
     - 222.0 um
   * - east region
     - 13,857
     - 9
     - 230.2 um
   * - block
     - 83,498
     - 56
     - 244.5 um (reach 277 um)

Spare round
~~~~~~~~~~~

``flow/eco_spare.tcl`` starts from the routed release 1.2 base that the
committed flow rebuilds: release 1.1 from its commit, then the functional
round, whose finished DEF must equal release 1.2's byte for byte (``make
release-1.2``, as in run r32). It shares its
steps with the functional round (``flow/eco_common.tcl``): it finds the free
sites by query, places the clusters on fill alone, takes out only the fill
cells under the new cells, legalizes the new cells with every start cell
locked, stops if any start cell moved, changed or went, routes only the new
tie nets, and stops on any routing or antenna violation.

In run r32 it added 896 instances in 56 clusters, took out 1,516 fill cells,
and routed 224 tie nets with no routing or antenna violation; each cluster's
cells lie within 28.8 um of its middle. Setup slack at the slow corner stayed
+1.293 ns (TNS 0) and hold slack at the fast corner +0.014 ns, on extracted
wires. ``runs/spare_rounds.csv`` is its round-log line, ``runs/spare_cells.csv``
lists every spare with its cluster and place, ``runs/spare_reach.csv`` gives
the regions and distances, and ``doc/layout_spares.png`` (``make
picture-spares``) shows the base with the clusters marked.

Drain round
~~~~~~~~~~~

``flow/eco_drain.tcl`` makes release 1.5's change of the intake (see RTL
freeze) on the routed release 1.3 base at 7.407 ns and on release 1.4's
routed ``og2deq_170`` at 5.882 ns. With ``starts = in_valid & in_ready &
(in_beam == 0)``, the new next state of ``real_seen`` is the old one or'ed
with ``starts & (finishing | armed & padded & real_seen)``. A starting read
never passes a rotation or ends padding in the same cycle, so the old next
state already gives every other case. Every term is a register output, found
by name, so the round adds five cells and rewires the ``D`` pin of
``real_seen`` alone.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - ``sg13g2_nor3_1``
     - ``in_beam == 0``
   * - ``sg13g2_and3_1``
     - ``starts``
   * - ``sg13g2_and3_1``
     - ``armed & padded & real_seen``
   * - ``sg13g2_or2_1``
     - or'ed with ``finishing``
   * - ``sg13g2_a21o_1``
     - the old next state or'ed with ``starts`` and the above, into ``D``

No register output that it taps has 8 loads, so no buffer is added. Each
cell goes on the fill cells nearest to the middle of its pins, 7 fill cells
are taken out on the base and 8 on ``og2deq_170``, and the 15 nets on the new
cells are routed again with no routing or antenna violation. Setup slack at
the slow corner and hold slack at the fast corner stayed +1.293 and +0.014 ns
on the base and +0.013 and +0.056 ns on ``og2deq_170``, on the flow's
extraction (run r32, ``runs/drain_rounds.csv`` and
``runs/og2deq_170_drain_rounds.csv``).

Empty drain round
~~~~~~~~~~~~~~~~~

``flow/eco_drain_empty.tcl`` makes release 1.6's change of the intake (see
RTL freeze) on the drain round of the base at 7.407 ns and of ``og2deq_170``
at 5.882 ns. It takes the old next state of each changed register from its
``D`` pin and corrects it.

- The window count. With 3 lanes a reload gives 6 or 5, so at a count of 0
  the old next count has bit 3 set only where it wraps to 15. That case,
  ``wrap``, clears all four bits.
- The stop. The new stop is the old one or'ed with ``wrap``, so ``armed``
  clears, ``padded`` holds and ``finishing`` sets in that case.
- ``real_seen``. With ``completes = finishing & quiet & ~starts``, the new
  next state is ``old & ~(finishing & (starts | quiet)) | real_seen &
  ~completes``. The old next state already gives every case but three: a
  stop, which cleared ``real_seen`` and now keeps it, a read that starts
  while a drain finishes, which set it and now keeps it, and a drain that
  completes, which now clears it. ``starts`` is the drain round's net. The ``settle``
  registers reset to 31 on reset-only cells, so they hold the inverted count
  and ``quiet`` is the nor of their outputs.

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``sg13g2_nor4_1``, ``sg13g2_and2_2``
     - count 0, and ``wrap``
   * - four ``sg13g2_nor2b_1``
     - each count bit and not ``wrap``, into ``D``
   * - ``sg13g2_nor2b_1``, ``sg13g2_mux2_1``, ``sg13g2_or2_1``
     - ``armed``, ``padded`` and ``finishing`` with the new stop, into ``D``
   * - ``sg13g2_nor4_1``, ``sg13g2_nor2b_1``
     - ``quiet``
   * - ``sg13g2_or2_1``, ``sg13g2_nand2_1``, ``sg13g2_and2_1``, two
       ``sg13g2_nor2b_1``
     - the two terms of ``real_seen``
   * - ``sg13g2_a21o_1``
     - the old next state of ``real_seen`` and both terms, into ``D``
   * - ``sg13g2_buf_1``
     - takes one of the 8 loads of ``armed``

The old next state of ``real_seen`` comes late on ``og2deq_170``, so it
passes one cell. The round adds 18 cells on fill sites, takes out 29 fill
cells on the base and 25 on ``og2deq_170``, rewires 8 ``D`` pins and one load
of ``armed``, and routes 40 nets again with no routing or antenna violation.
Setup slack at the slow corner and hold slack at the fast corner stayed
+1.293 and +0.014 ns on the base and +0.013 and +0.056 ns on ``og2deq_170``,
on the flow's extraction (run r32,
``runs/drain_empty_rounds.csv`` and ``runs/og2deq_170_drain_empty_rounds.csv``).

A round
~~~~~~~

A round first times its start on the start's own extracted wires, in a
session of its own. It repairs only where setup slack is below 0.2 ns or hold
fails, so a round on a layout that meets its period leaves it as it was.

Repair holds every clock net and every cell that drives one. It works on the
round's own extraction at nominal capacitance, sizes cells up and adds
buffers, and does not swap pins, rebuild logic, size down or remove buffers,
since the frozen logic allows only sizes and buffers. The SRAM read paths
are set aside while setup is repaired, because no cell lies on them and
their miss would otherwise end the repair of every other path. This is no
timing exception: the constraints, the round's figures and the sign-off
time these paths in full. Hold is then repaired to a margin of 0.03 ns. Every cell that the repair left as it was is locked
while the added and resized cells are legalized. The wires of every net on a
changed cell are removed and routed again, and a routing or antenna
violation stops the round. The routed round is extracted, and its figures
are read with the slow and fast capacitance factors (see Parasitic corners).

The setup margin of 0.2 ns is twice the largest gap seen between the slack
that repair reads at nominal capacitance and the slack at the slow corner on
the equalizer ring paths (0.1 ns, run r11).

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_rd``
     - Rounds
     - Setup WNS before / after (slow)
     - Hold WNS after (fast)
     - Instances touched since release 1.1
   * - ``og2deq``
     - 7.407 ns
     - functional, spare, drain, then empty drain
     - +1.293 / +1.293 ns
     - +0.014 ns
     - 929 added (10 + 896 + 5 + 18), 1.11%
   * - ``og2deq_eco140``
     - 7.142 ns
     - functional, spare, drain, empty drain, then 1, nothing to repair
     - +1.028 / +1.028 ns
     - +0.014 ns
     - 929 (1.11%)
   * - ``og2deq_eco170``
     - 5.882 ns
     - functional, spare, then 1 (1,992 touched)
     - -0.206 / -0.094 ns
     - +0.031 ns
     - 2,898 (3.48%)

The figures are the flow's, on its own extraction (run r32; the setup
figures before the timing rounds are those of the release 1.7 base at each
period, and the 170 MHz revision's are release 1.3's, runs r19 and r20). On the sign-off command's extraction the 170 MHz revision has
-0.111 ns of setup slack at 213 endpoints and +0.043 ns of
hold slack (run r20), against -0.111 ns at 214 endpoints and +0.043 ns on
release 1.2 (run r17).

Repair by path class
~~~~~~~~~~~~~~~~~~~~

At 5.882 ns the routed 135 MHz layout fails at 369 endpoints on the flow's
extraction (run r11). The slack after round 1 is the sign-off command's
(run r12).

.. list-table::
   :header-rows: 1

   * - Class
     - Failing before
     - What the path is
     - Repair
     - After round 1
   * - equalizer ring
     - 158
     - a ripple carry of about 35 levels from ``skip_s4`` into ``slot[4]``,
       mostly ``a22oi`` and inverter pairs; ``a22oi``, ``o21ai`` and ``xor2``
       come in one size
     - upsizing the inverters, ``nor2``, ``a21o`` and ``a21oi`` of the chain,
       and buffering its start and the fanout of its last carry
     - met, worst +0.071 ns
   * - lane LMS taps and canceller sums
     - 24
     - a beam select register that fans out to every tap update, and adders
       into the product and sum registers
     - buffering the fanout, sizing
     - met, worst +0.054 ns
   * - equalizer FIR
     - 16
     - adder trees into ``low_s2``, ``high_s2`` and ``acc``
     - sizing
     - met
   * - SRAM read registers (lane stores, soft-symbol stores, reorder buffer)
     - 171
     - the macro's read data straight into the wrapper's read register
     - none applies
     - fail at 214 endpoints, worst -0.111 ns

What limits a faster clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the SRAM's read data leaves 5.29 ns after its clock at the
read register's load of 6 fF, 5.56 ns with the 5% late derate. The register's
scan flip-flop needs 0.32 ns of setup and the clock has 0.2 ns of
uncertainty, so the read takes 6.08 ns. The read register's clock comes
through the wrapper's own clock gate and arrives 0.015 ns before the macro's,
and the common part of the two clock paths returns 0.12 ns of derate. The
worst read therefore needs a period of 5.98 ns on the flow's extraction and
5.993 ns on the sign-off command's, against 5.882 ns (runs r11 and r12).

No repair within the rules reaches these paths. No cell lies on them. The read
register's other sizes and scan flip-flop types take the same setup, and
moving it to the macro pins would cut the read data's load from 6 fF to
1.4 fF, which gains at most 0.03 ns by the macro's table. Within the rules a
later clock at the read registers would be the one remedy, and the clock tree
is frozen. Outside them, a faster macro or a read taken over two cycles in the
RTL would be needed. The 170 MHz revision therefore meets its period
everywhere but on these paths, and the best period that it meets is 5.993 ns
(166.9 MHz, run r12). The next paths are a lane's canceller products and the
equalizer ring, with +0.054 and +0.071 ns at 5.882 ns on the sign-off
command's extraction. Release 1.4 therefore builds the 170 MHz grade again
with a clock tree designed for these paths (170 MHz speed grade).

170 MHz speed grade
-------------------

Release 1.4 delivers the 170 MHz grade as a level of its own, ``og2deq_170``,
with ``clk_rd`` at 5.882 ns in ``func``. It is release 1.4's RTL through the
whole flow at that period, and releases 1.5 and 1.6 add the drain rounds to it
(see Drain round and Empty drain round). It replaces the 170 MHz ECO revision, whose best period was 5.993 ns
(see What limits a faster clock). The whole flow from the release 1.5 RTL gave
+0.014 ns of setup slack and -0.025 ns of hold slack on the flow's extraction,
at an address input of lane 2's forward-metric a read port, against +0.028 and
+0.061 ns for release 1.4's netlist, because a changed netlist is placed and
clocked anew (run r27). The drain round keeps the signed-off layout and adds
five cells.

The level keeps the outline, the SRAMs' places and orientations, the pin
sides and order and the power grid of the base, because the flow's
floorplan and grid scripts derive them from the settings and not from the
netlist: its DEF has the base's ``PINS`` and ``SPECIALNETS`` byte for byte,
and the same die and rows (runs r23 and r32). Synthesis, scan swap and stitching,
placement, clock tree, routing and the spare round are its own, so every
placed cell, net and tree branch differs from the base. The modes,
constraints and every other target are those of the base, in
``signoff/og2deq_170.limits.toml``, and ``signoff/og2deq_170.toml`` has no
``[frozen]`` table, since its floorplan is not frozen.

.. list-table::
   :header-rows: 1

   * - Step
     - What changes at 5.882 ns
   * - synthesis
     - the same script at the level's period, on release 1.4's RTL: 69,935
       cells, 13,584 of them flip-flops, 66,350 without buffers and ties (run
       r24)
   * - floorplan, grid, placement, scan
     - none; the placement and scan stitching follow the new netlist
   * - clock tree
     - each SRAM port its own tap, then the read-port plan of Clocking (SRAM
       read ports at 170 MHz); setup repair to a margin of 0.3 ns and hold
       repair to 0.1 ns after it, as in the base
   * - routing
     - none
   * - spare round
     - ``flow/eco_spare.tcl`` unchanged: 56 clusters of the same 16 cells,
       896 instances, on fill sites, with the reach rule of Spare cells; the
       largest distance from a logic cell to a cluster is 250.8 um
       (``runs/og2deq_170_spare_reach.csv``)

``make og2deq-170`` takes release 1.4's RTL from the repository's history
(commit ``238bb7c``) and builds the level in ``build/og2deq_170/``: the routed
layout in ``routed/``, the spare round in ``spare/``, release 1.4's finished
layout in ``release_1_4/``, whose DEF must equal run r32's byte for byte,
the drain round in ``drain/`` and the finished views
in ``final/``. ``CLK_RD_PERIOD`` and ``CLOCK_PLAN`` are passed to every stage
and recorded in each stage's stamp, and the stages of the 135 and 140 MHz levels
take neither.

.. list-table:: ``og2deq_170`` at 5.882 ns (run r32)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func``
     - +0.005 ns (lane 2's forward-metric a read port)
   * - hold slack, fast corner
     - +0.058 ns (an address input of lane 3's forward-metric b SRAM, B port)
   * - ``clk_rd`` insertion delay and skew, slow
     - 2.028 ns and 0.558 ns
   * - instances, fill aside
     - 85,157, of which 896 spares and 23 of the drain rounds
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.101% and 0.082%
   * - idle against workload standard-cell power, typical corner
     - 7.56 of 189.3 mW (4.0%)

What limits a faster clock now
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 5.882 ns the SRAM reads still set the limit, at +0.005 and +0.059 ns on
the forward-metric a B ports of lanes 2 and 1, on the sign-off command's
extraction (run r32). The paths behind the SRAM reads were not listed in
that run. A shorter period would move the
macro clocks earlier still, and the skew that the plan leaves them (0.47 ns
at the clock-tree stage in run r23, 0.558 ns routed) is most of the 0.6 ns
limit, so the registers' tree would have to come later as a whole, which the
3.0 ns insertion limit allows by about 1 ns.
