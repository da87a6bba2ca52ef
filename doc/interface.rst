Interface
=========

The block has two clock domains. ``clk_rd`` carries the sample stream, the
datapath, the SRAMs and the status. ``clk_cfg`` carries the register port and
the settings. The two clocks are asynchronous. Every input is sampled on the
rising edge of its clock and every output is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_rd``
     - in
     - 1
     -
     - datapath clock, 135 MHz (140 MHz in the ECO revision)
   * - ``rst_rd_n``
     - in
     - 1
     - asynchronous
     - datapath reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_rd``
     - a sample is present
   * - ``smp_beam``
     - in
     - 3
     - ``clk_rd``
     - beam index of the sample
   * - ``smp_data``
     - in
     - 8
     - ``clk_rd``
     - sample, two's complement
   * - ``dec_valid``
     - out
     - 1
     - ``clk_rd``
     - a decision is present
   * - ``dec_beam``
     - out
     - 3
     - ``clk_rd``
     - beam index of the decision
   * - ``dec_bit``
     - out
     - 1
     - ``clk_rd``
     - hard decision
   * - ``dec_llr``
     - out
     - 6
     - ``clk_rd``
     - a-posteriori LLR, two's complement, positive for a 1, from -31 to +31
   * - ``clk_cfg``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - transfer request, a level
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - ``clk_cfg``
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - transfer done, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high, 0 otherwise
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 on ``clk_rd``, chain 8 on ``clk_cfg``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - scan chain outputs

``smp_beam``, ``smp_data``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are
ignored while their qualifier is low. ``dec_beam``, ``dec_bit`` and ``dec_llr``
hold their last value while ``dec_valid`` is low. In the RTL the scan outputs
are driven low, and the chains are stitched in the layout.

Sample stream
-------------

Timing recovery delivers at most one sample per ``clk_rd`` cycle, with no
back-pressure. Samples come in beam rotation, from beam 0 to beam 7 and then
beam 0 again. Any number of cycles with ``smp_valid`` low may fall between two
samples, inside a rotation or between rotations, and such gaps delay the
decisions without changing them.

The block passes only whole rotations into the detector. A valid sample whose
``smp_beam`` is not the next beam of the rotation breaks the rotation. The
partial rotation held so far is then discarded, and the sticky status bit
``rot_err`` is set. If the breaking sample is of beam 0 it starts a new
rotation, otherwise it is dropped as well and the intake waits for the next
sample of beam 0. After a ``clk_rd`` reset, and while waiting after a break, the
intake drops samples until one of beam 0 arrives. Samples dropped while waiting,
after a reset or after a break, never set ``rot_err``.

Decision stream
---------------

Decisions leave in the order of the samples, time by time and, within one time,
from beam 0 to beam 7. ``dec_beam`` gives the beam of each decision, and padding
never appears on the port. There is no back-pressure, and ``dec_valid`` can be
high in every cycle. A decision leaves once the later samples that the detector
waits for have arrived (see the specification, Latency). At the end of a read a
drain pushes the last decisions out.

``dec_llr`` saturates at -31 and +31 and never carries -32 (0x20). A part
whose ``ID`` revision is 1 sends -32 for the most confident 0, so firmware
reads ``ID[7:0]`` to tell the two apart. ``dec_bit`` is the same in both.

Drain
-----

A drain is requested by a write of 1 to ``CMD.drain``. It is armed until it
ends. While it is armed, every run of 8 consecutive cycles with ``smp_valid``
low completes the rotation that the intake holds with padding symbols, or, if
the intake holds none, inserts a whole rotation of padding. Padding flows
through the detector like samples, so that the last real symbols are pushed out,
and is then dropped at the output. Padding continues until the detector holds no
real symbol that can still leave. ``drained`` is then set and ``draining`` falls
once the detector has gone idle, never before the last real decision has left on
the decision port and at most 300 ``clk_rd`` cycles after it. A drain requested
while the intake holds no real sample, and no real rotation has been passed
since the last reset or the last completed drain, completes at once, with no
padding. A drain that a new read ends is not completed. ``drained`` falls when
the next read's first rotation starts, and when a new drain is requested.

The first sample of beam 0 that arrives at a rotation boundary after padding
has started ends the drain. Padding stops, ``drained`` and ``draining`` fall,
and the sample starts the new read. Samples that continue the current rotation
before any padding was inserted are taken normally, so a drain requested
slightly before the last samples of a read still drains that read.

Register port
-------------

A transfer is a request and acknowledge handshake on ``clk_cfg``. The host sets
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and keeps all
four unchanged until it samples ``cfg_ack`` high. ``cfg_ack`` is high for exactly
one cycle, and for a read ``cfg_rdata`` holds the data in that cycle. The host
then lowers ``cfg_req`` for at least one cycle before its next request. The port
starts no new transfer until it has seen ``cfg_req`` low after an acknowledge.

Addresses are byte addresses of 32-bit registers. ``cfg_addr[1:0]`` is ignored.
A read of an unused address returns 0, and a write to it, or to a read-only
register, is acknowledged and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4F32_0302
     - [31:16] 0x4F32, [15:8] number of lanes, [7:0] revision 2
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0011
     - [3:0] ``eq_step``, [7:4] ``ic_step``, [10:8] ``apr_weight``
   * - 0x008
     - ``CMD``
     - WO
     -
     - [0] ``drain``, [1] ``clear``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] ``rot_err``, [1] ``drained``, [2] ``draining``, [3] ``in_flight``
   * - 0x010
     - ``ROT_COUNT``
     - RO
     - 0x0000_0000
     - [31:0] real rotations accepted
   * - 0x040 + 4 i, i = 0 to 10
     - ``EQ_SEED`` i
     - RW
     - 0x040 for i = 3, else 0
     - [9:0] equalizer coefficient seed, two's complement, 6 fraction bits
   * - 0x080 + 4 i, i = 0 to 5
     - ``IC_SEED`` i
     - RW
     - 0
     - [7:0] canceller tap seed, two's complement

Bits not listed read 0 and are ignored on writes. ``CTRL``, ``EQ_SEED`` and
``IC_SEED`` are the settings. ``eq_step`` and ``ic_step`` are the LMS step sizes
in coefficient and tap units (0 stops that adaptation). ``apr_weight`` scales the
a-priori values of lanes 2 and 3 in eighths (0 to 7/8). The equalizer seeds are
ordered own-track taps 0 to 6, then the lower neighbor's (beam b-1) taps 7 and 8,
then the upper neighbor's (beam b+1) taps 9 and 10. The canceller seeds are the
lower neighbor's taps for times k-1, k and k+1, then the upper neighbor's for the
same times. The specification gives the arithmetic.

``STATUS`` and ``ROT_COUNT`` live in the ``clk_rd`` domain. ``rot_err`` is
sticky. ``drained`` and ``draining`` follow the drain above. ``in_flight`` is 1
while the intake holds a real sample, while a real rotation has been passed
since the last reset or completed drain, and from a drain's last padding
rotation until the drain completes or the next read starts. It falls together with ``draining`` when
``drained`` rises. ``ROT_COUNT`` counts the rotations that held at least one
real sample, and wraps. A write with ``CMD.clear`` = 1 clears ``rot_err``. A
write with both ``CMD`` bits set clears first and then requests the drain.

Timing of transfers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Transfer
     - Acknowledge
     - Effect in the datapath
   * - read of ``ID``, ``CTRL``, a seed
     - 2 ``clk_cfg`` cycles after ``cfg_req`` is sampled high
     -
   * - write of ``CTRL`` or a seed
     - 2 ``clk_cfg`` cycles after ``cfg_req`` is sampled high
     - within 12 ``clk_cfg`` cycles and the next rotation boundary of the intake
   * - read of ``STATUS`` or ``ROT_COUNT``
     - 5 or 6 ``clk_cfg`` cycles (two crossings)
     - the value at the ``clk_rd`` cycle in which the request was taken
   * - write of ``CMD``
     - 5 or 6 ``clk_cfg`` cycles (two crossings)
     - taken in ``clk_rd`` before the acknowledge
   * - any other transfer: a read of ``CMD`` (which returns 0) or of an unused
       address, or a write to an unused address or a read-only register
     - 2 ``clk_cfg`` cycles after ``cfg_req`` is sampled high
     - none

The datapath works from its own copy of the settings. The copy is loaded whole,
from a snapshot of all settings taken after the last write, and only while the
intake holds no partial rotation. New settings therefore reach the equalizer
whole at a rotation boundary. The lanes use ``ic_step`` and ``apr_weight`` of
the copy in every cycle, so a change also reaches symbols that they are still
working on, inside a window. The rotation from which a write applies depends on
the phase of the two clocks, so a host that wants repeatable decisions changes
settings only after a completed drain, and starts the next read 12 ``clk_cfg``
cycles or more after the write. The seeds are loaded into the coefficients only
after a ``clk_rd`` reset, so a seed written later takes effect at the next
``clk_rd`` reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two settings writes in a row, the second while the first is still crossing
     - the copy takes the newest snapshot whole, and may skip the first alone
   * - settings write while the intake holds a partial rotation
     - the copy waits for the rotation to complete
   * - ``CMD.clear`` in the same ``clk_rd`` cycle as a new rotation break
     - ``rot_err`` stays 1, because the break takes precedence
   * - ``CMD.drain`` while a drain is armed
     - no effect
   * - ``STATUS`` read or ``CMD`` write while ``rst_rd_n`` is low or the datapath is reloading
     - waits, and completes once the datapath has left reset and reloaded its settings. A read returns the value after reset.
   * - settings read or write, or ``ID`` read, while ``rst_rd_n`` is low
     - completes normally, and the datapath loads the settings when it leaves reset
   * - ``rst_cfg_n`` falls during a transfer
     - the transfer is abandoned with no acknowledge. A settings snapshot or command that was crossing is taken whole or not at all.
   * - ``rst_rd_n`` falls during a ``STATUS`` read
     - the read waits and returns the value after reset, or, if the old value had already crossed, returns that old value whole
   * - samples while ``rst_cfg_n`` is low
     - taken normally, because the datapath runs on its copy

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronizers in their own domains. Either may be asserted at any time,
alone or together with the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_rd_n``
     - 8 ``clk_rd`` cycles and 3 ``clk_cfg`` cycles, whichever is longer
     - the datapath, the symbols in flight, the adapted coefficients and taps, the status, ``ROT_COUNT`` and the settings copy, which returns to the defaults
     - the register port and the settings
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles and 3 ``clk_rd`` cycles, whichever is longer
     - the settings, which return to the defaults, and any register transfer
     - the datapath, which keeps running on its copy

When ``rst_rd_n`` has been released, the datapath first reloads its settings
copy from the register port, then loads the equalizer coefficients and the
canceller taps of every beam from the seeds, and only then accepts samples,
waiting for beam 0. The reload needs the register port out of reset. Samples
that arrive before the datapath is ready are dropped without an error. The datapath
is ready within 40 ``clk_cfg`` cycles of the release of ``rst_rd_n``, or of
``rst_cfg_n`` if that is released later.

When ``rst_cfg_n`` has been released, the register port counts as in reset until
its synchronizers have refilled, and a request that is already high waits. The
port first samples ``cfg_req`` at the third rising edge of ``clk_cfg`` after the
release, so such a request is acknowledged at the fifth edge, two cycles later
as usual.
