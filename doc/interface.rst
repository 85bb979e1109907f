Fulda-ASRC interface
====================

Fulda-ASRC takes audio samples on its own clock at the west edge, a video
reference and PTP time at the north edge, and sends resampled output frames
at the east edge. Software sets it up over an AXI4-Lite slave at the south
edge. This is what the block shows at those ports and in its registers,
including what happens where two requests meet and around each reset. The
numeric formats, loops and frame schedule behind it are in *Fulda-ASRC
specification*.

What is described here is the function of release 2.3, a base-layer build
from ``rtl/``. It holds the four fixes that release 2.1 made in metal (R15,
R16, R17 and R19) and fixes R18, R25 to R31 and R32. What differs from 2.2
is listed under `Changes in release 2.3`_, and what 2.2 changed against 2.1
under `Changes in release 2.2`_. The port trace of every bench run
on the RTL must equal that of release 1.0's RTL, except in runs that the
trace check lists with the fixes that explain them
(``tests/port_trace_listed.tsv``). Ten runs differ by R28, first in a read
of the loop's registers on ``cfg_rdata``, and ``test=idle`` differs by R27,
first in a frame tick. With those fixes taken out of a copy of the RTL,
each of the eleven traces equals release 1.0's again (``make
check-port-trace`` in the release build of 2.3). The check lists no run for
R32.

Bench runs are named by their plusargs (``test=NAME``). Every run named here
must pass on the RTL and, in the sign-off's gate-level check, on the
synthesized and routed netlists. Those outside the fix bench passed there on
the release build of 2.3 (commit 40c5f33), 24 of 24 items. The runs whose
names begin with ``idle_`` belong to the idle bench
(``tests/asrc_idle_tb.sv``), which the sign-off runs on the RTL only, and
those whose names begin with ``r15_`` to ``r19_``, ``r32_`` or ``i1_`` to
``i8_`` to the fix bench (``tests/asrc_fix_tb.sv``), whose runs are given
under `Changes in release 2.3`_ and `Changes in release 2.2`_.

Ports
-----

Every input is driven by sky130_fd_sc_hd__buf_4 and every output drives
20 fF. Port delays are counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     -
     - core clock, 75 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     -
     - core reset, active low
   * - ``clk_ain``
     - in
     - 1
     -
     - west
     -
     - input clock, 24.576 MHz, asynchronous to clk_core
   * - ``rst_ain_n``
     - in
     - 1
     - async
     - west
     -
     - input reset, active low
   * - ``ain_valid``
     - in
     - 1
     - clk_ain
     - west
     - input 18.0 ns
     - sample present
   * - ``ain_chan``
     - in
     - 4
     - clk_ain
     - west
     - input 18.0 ns
     - channel of the sample, 0 to 15
   * - ``ain_data``
     - in
     - 24
     - clk_ain
     - west
     - input 18.0 ns
     - signed sample
   * - ``ref_pulse``
     - in
     - 1
     - clk_core
     - north
     - input 5.3 ns
     - video reference pulse, active on its rising edge
   * - ``ref_timecode``
     - in
     - 32
     - clk_core
     - north
     - input 5.3 ns
     - timecode of the current video frame, captured at the pulse
   * - ``ref_ptp_time``
     - in
     - 64
     - clk_core
     - north
     - input 5.3 ns
     - PTP time in ns, captured at the pulse
   * - ``out_valid``
     - out
     - 1
     - clk_core
     - east
     - output 6.7 ns
     - beat present
   * - ``out_ready``
     - in
     - 1
     - clk_core
     - east
     - input 6.7 ns
     - receiver takes the beat
   * - ``out_chan``
     - out
     - 4
     - clk_core
     - east
     - output 6.7 ns
     - channel of the beat
   * - ``out_data``
     - out
     - 24
     - clk_core
     - east
     - output 6.7 ns
     - signed sample
   * - ``out_last``
     - out
     - 1
     - clk_core
     - east
     - output 6.7 ns
     - high on channel 15
   * - ``out_time``
     - out
     - 64
     - clk_core
     - east
     - output 6.7 ns
     - presentation time of the frame, ns of the PTP epoch
   * - ``out_wck_strobe``
     - out
     - 1
     - clk_core
     - east
     - output 6.7 ns
     - house word clock, one cycle per output frame
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - south
     -
     - clk_cfg, 37.5 MHz, for the AXI master
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     -
     - configuration reset, active low
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - both
     -
     - clk_cfg_out
     - south
     - input and output 12.0 ns
     - AXI4-Lite slave, 13-bit address, 32-bit data, no prot
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     -
     - opens every clock gate and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - half the shift period
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - south
     - half the shift period
     - scan chains; ``scan_out`` is low until the chains are stitched

Audio input
-----------

A sample is taken at a rising edge of ``clk_ain`` with ``ain_valid`` high. An
input frame is 16 samples in channel order 0 to 15. Between two samples there
is at least one clk_ain cycle with ``ain_valid`` low, and input frames start
at least 128 clk_ain cycles apart (192 kHz). clk_ain and the sample rate of
the source are each within 1000 ppm of their nominal values. The input has
no back-pressure.
A sample whose channel breaks the order of a frame in progress drops that
frame and sets ``STICKY.capture_error``, and capture waits for the next
channel 0. An early channel 0 breaks the order too, so it is dropped with the
frame that it would start, and capture takes the channel 0 after it. Samples
of other channels that come before the first channel 0 after a reset are
dropped without an error.

Reference input
---------------

``ref_pulse`` is sampled on clk_core, and a cycle in which it is high after a
cycle in which it was low is a pulse edge. The block takes ``ref_timecode``,
``ref_ptp_time`` and its core time in the edge cycle itself, so these inputs
need only be valid in that cycle. ``ref_pulse`` must be low for at least one
cycle between pulses. The captures show in ``REF_TIMECODE``, ``REF_PTP_LO``,
``REF_PTP_HI`` and ``REF_CORE_TIME``, and ``STATUS.ref_seen`` is set.

``out_time`` counts on from the last pulse edge with core time for as long
as no new edge comes, idle frames included. The difference of core time is
56 bits wide and wraps only after 2^56 clk_core cycles (30.4 years at
75 MHz). No STATUS bit shows a lost reference, and ``STATUS.ref_seen``
stays set. ``REF_CORE_TIME`` holds bits 31:0 of the core time at the last
edge.

Output frames
-------------

Each output frame is 16 beats, channels 0 to 15, with ``out_last`` on channel
15 and the same ``out_time`` on all 16. A beat is transferred at a rising edge
of clk_core with ``out_valid`` and ``out_ready`` both high. While ``out_valid``
is high and ``out_ready`` low, ``out_chan``, ``out_data``, ``out_last`` and
``out_time`` are stable, and ``out_wck_strobe`` keeps its schedule.
``out_valid`` never waits for ``out_ready``.

``out_wck_strobe`` is high for one cycle at cycle 0 of every frame. With
``out_ready`` held high, channel ``c`` of the frame is on the port in cycle
``71 + c`` for ``c < 8`` and ``127 + c`` for ``c >= 8``, so channel 15 is in
cycle 142 and a frame takes 143 cycles. Muted and idle frames are sent on
the same schedule with zero data and no dither.

Configuration bus
-----------------

The AXI4-Lite slave runs on clk_cfg, which leaves the block on
``clk_cfg_out``. Addresses are byte addresses, and bits 1:0 are ignored. The
slave takes one access at a time:

* A write is taken when ``cfg_awvalid`` and ``cfg_wvalid`` are both high, and
  ``cfg_awready`` and ``cfg_wready`` are then high together for one cycle.
* A read is taken with ``cfg_arready``.
* The slave takes the next access only after the response of the last one
  has been accepted with ``cfg_bready`` or ``cfg_rready``.

A master that raises its valid signals in clk_cfg cycle ``n`` while the
slave is free sees the ready signals high in cycle ``n + 1``. The response of
a register access is valid from cycle ``n + 2``. A window access answers two
cycles later, or three when the store must wait for a read of the sequencer
(see Coefficient window).

.. list-table::
   :header-rows: 1

   * - Response
     - When
   * - OKAY (0)
     - every access that completes normally, including unmapped register
       addresses, which read zero and ignore writes
   * - SLVERR (2)
     - an access that the core reset meets before its response (see Resets);
       the response is given once the core domain has left its reset

Writes honour ``cfg_wstrb`` byte by byte, for registers and for the window.
A register write takes effect at the clk_cfg edge that completes the
handshake, and the core sees the new value from the next clk_core edge. A
read returns the register as it is at that edge.

Register map
------------

Offsets are from 0x0000. Every register is 32 bits. RW registers read back
what was written in their defined bits, and other bits read zero. RW
registers and STICKY reset with the configuration domain, RO registers with
the core domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x41535243
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - bit 0 enable, bit 1 dither, bit 2 manual, bit 3 ref_align
   * - 0x008
     - STATUS
     - RO
     - 0x00000010
     - bits 2:0 state, bit 3 locked, bit 4 muted, bit 5 ref_seen
   * - 0x00C
     - STICKY
     - W1C
     - 0x00000000
     - bit 0 frame_dropped, 1 fifo_overflow, 2 queue_overflow,
       3 capture_error, 4 window_lost; a write acts only with
       ``cfg_wstrb[0]`` high
   * - 0x010
     - FRAME_STEP
     - RW
     - 0x0029F16B
     - frame timer step, 0.32 of a frame per cycle (48 kHz)
   * - 0x014
     - TARGET_DELAY
     - RW
     - 0x00000060
     - bits 7:0, read position behind the writer in input frames,
       4 to 128
   * - 0x018
     - IDLE_FRAMES
     - RW
     - 0x00000400
     - bits 15:0, frame ticks without input before idle, more than the
       output rate divided by the input rate, rounded up
   * - 0x01C
     - LOOP_GAIN
     - RW
     - 0x00000E06
     - bits 4:0 KP, bits 12:8 KI (shifts); the loop recovers from a
       one-frame step, and locks from a start-up increment up to 9.4%
       off, for KP 2 to 8 and KI from KP + 2 to 20
   * - 0x020
     - LOOP_SLEW
     - RW
     - 0x01000000
     - largest change of the increment per frame, in units of 2^-40;
       2^(26 - KP) to 2^31 for the loop to recover from a one-frame step
       and to lock from a start-up increment up to 9.4% off
   * - 0x024
     - RATIO_LO
     - RW
     - 0x00000000
     - manual increment, bits 31:0
   * - 0x028
     - RATIO_HI
     - RW
     - 0x00000100
     - manual increment, bits 42:32 in bits 10:0 (reset value 1.0)
   * - 0x02C
     - REF_PHASE
     - RW
     - 0x00000000
     - frame timer phase wanted at the reference pulse
   * - 0x030
     - PHASE_SLEW
     - RW
     - 0x00100000
     - largest phase correction per frame, 0.32 of a frame
   * - 0x034
     - NS_PER_CYCLE
     - RW
     - 0x0D555555
     - clk_core period in ns, 8.24
   * - 0x038
     - LATENCY_NS
     - RW
     - 0x00000000
     - added to every presentation time
   * - 0x040
     - FRAME_POS
     - RO
     - 0x00000000
     - position of the latest frame that ran the MAC array: bits 31:25
       sequence number (the count of such frames since the core reset,
       including this one), 24:17 rd_ptr[7:0], 16:12 p, 11:0 f; updated at
       the frame's tick
   * - 0x044
     - INCR_LO
     - RO
     - 0x00000000
     - current increment, bits 31:0
   * - 0x048
     - INCR_HI
     - RO
     - 0x00000100
     - current increment, bits 42:32 in bits 10:0
   * - 0x04C
     - LOOP_ERROR
     - RO
     - 0x00000000
     - loop error ``e`` of the latest frame, signed 8.24 (0 until the
       first frame after the core reset)
   * - 0x050
     - FRAME_COUNT
     - RO
     - 0x00000000
     - frame ticks since the core reset
   * - 0x054
     - REF_TIMECODE
     - RO
     - 0x00000000
     - ``ref_timecode`` at the latest reference pulse
   * - 0x058
     - REF_PTP_LO
     - RO
     - 0x00000000
     - ``ref_ptp_time`` bits 31:0 at the latest reference pulse
   * - 0x05C
     - REF_PTP_HI
     - RO
     - 0x00000000
     - ``ref_ptp_time`` bits 63:32 at the latest reference pulse
   * - 0x060
     - REF_CORE_TIME
     - RO
     - 0x00000000
     - bits 31:0 of the core time at the latest reference pulse
   * - 0x064
     - INPUT_PERIOD
     - RO
     - 0x00000000
     - bits 19:0, clk_core cycles per 16 input frames (``T16``). Keeps the
       last ``T16`` when the measurement is dropped, until a new one is
       taken. Only the core reset clears it.
   * - 0x068
     - WRITE_FRAME
     - RO
     - 0xFFFF0000
     - bits 31:16 newest complete input frame, bits 15:0 ``wr_frame``

The state field reads 0 STOPPED, 1 LOCKING, 2 FILL, 3 PLAY and 4 IDLE.
Writing 1 to a STICKY bit clears it. FRAME_POS, INCR, LOOP_ERROR,
FRAME_COUNT and the state, locked and muted bits of STATUS are stable from
cycle 110 of a frame to its next tick. Before cycle 110 the muted bit may
already show the new frame, which sets it in the cycle after its tick, while
the state and locked bits still show the previous frame's update. The REF
registers and ``STATUS.ref_seen`` change only after a pulse edge.

Until the first input frame is stamped after a core reset, LOOP_ERROR is
formed as if input frame 0 had been stamped at core time 0, the first cycle
after the reset. The stamp age is then the core time of the frame's
``frame_start`` cycle, saturating at 65,535 cycles, so the value follows
from the registers and the time since the reset alone, the same on every
part and at every power-up. A reset of ``rst_ain_n`` alone keeps the last
stamp, and LOOP_ERROR is formed from it until the next one.

Coefficient window
------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x1000 + 4 w
     - bank E word ``w``, 0 to 511 (even phases)
   * - 0x1800 + 4 w
     - bank O word ``w``, 0 to 511 (odd phases)

Word ``(p >> 1) * 32 + t`` of bank ``p[0]`` holds tap ``t`` of phase ``p`` in
bits 15:0 and tap ``t + 32`` in bits 31:16. The SRAMs are not cleared by any
reset, so the window reads what was last written, or unknown values after
power-up. A window access takes port 0 of its bank in a cycle in which the
sequencer does not read that bank. The sequencer reads both banks in every
other cycle of a pass (cycles 0 to 126), so an access waits one clk_core
cycle at most. Outside passes, and in idle, every cycle is free. Software
loads coefficients while the output is muted, because a frame that runs
during the load can use some old and some new words.

Resets
------

There are three resets, ``rst_core_n``, ``rst_ain_n`` and ``rst_cfg_n``, all
active low. Each is asserted asynchronously and released through a two-stage
synchronizer on its domain's clock, so each domain leaves reset at the second
edge of its own clock after its reset port rises. A reset must be held for at
least 8 clk_ain cycles with all clocks running. At power-up all three are
asserted together. A reset of one domain alone never stops or speeds up
``clk_cfg_out``. It stays low only while ``rst_core_n`` and ``rst_cfg_n`` are
both asserted, as seen two clk_core edges late. Its last rising edge comes at
most three clk_core edges after the later of the two falls.

No port accepts a transfer while the logic behind it is in reset. The logic
behind the west port is the clk_ain capture and the input FIFO, which both
``rst_ain_n`` and ``rst_core_n`` reset. The logic behind the east port is the
core. The logic behind the south port is the configuration slave and, for
every access, the core, since RO registers and the window are core state.
Every port therefore refuses transfers from the first edge of its clock
after the fall of each reset that resets its logic:

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Port
     - ``rst_core_n``
     - ``rst_ain_n``
     - ``rst_cfg_n``
   * - West, ``ain_*``
     - No sample is taken from the first clk_ain edge after the fall. A
       sample at the first clk_ain edge after the rise is dropped, and from
       the second edge samples enter, starting at the next channel 0.
     - No sample is taken from the first clk_ain edge after the fall.
       Samples at the first two clk_ain edges after the rise are dropped,
       and from the third edge samples enter, starting at the next
       channel 0.
     - Not affected.
   * - East, ``out_*``
     - ``out_valid`` and ``out_wck_strobe`` are low from the fall, and
       ``out_ready`` is ignored. The frame timer starts again at phase 0 as
       the core leaves reset, so the first ``out_wck_strobe`` comes about one
       frame period later.
     - Not affected. Frames go on, silent once the stream stops.
     - Not affected. Frames go on, silent once the stream stops.
   * - South, AXI
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low from the
       fall. A response that waits at the fall holds, and ``cfg_bvalid`` or
       ``cfg_rvalid`` rises during the reset only to answer a window access
       that the coefficient store acknowledged before the fall. The ready
       signals rise again, for an offer that waits, at the first
       ``clk_cfg_out`` edge after the clk_core edge at which the core leaves
       reset.
     - Not affected.
     - Every ready and valid signal is low from the fall. The ready signals
       rise, for an offer that waits, at the third ``clk_cfg_out`` edge after
       the rise.

A fall counts from a clock edge when it comes at least the recovery time of
the flops before that edge. A fall closer to the edge
counts from that edge or from the next one, and for the south port the
handshake at that one edge is then undefined. *Fulda-ASRC integration*
(Resets) says how the chip asserts the resets to avoid it.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset alone
     - While it is asserted
     - Traffic that it meets
     - First cycles after it ends
   * - ``rst_core_n``
     - Samples on ``ain_*`` are dropped, and the input FIFO is flushed as one
       unit. RW registers, STICKY and the SRAM contents are kept, and the
       history counts as empty. The RO registers take their reset values at
       the second clk_core edge after the fall, all together.
     - A beat on the east port is withdrawn without a transfer. The input
       frame in progress is lost. An AXI access is handled as the next table
       says. Events in the core are not recorded in STICKY, and the reset
       itself sets no STICKY bit in either phase of clk_cfg.
     - The core leaves reset at the second clk_core edge after the rise, and
       the RO registers read their reset values. A pending SLVERR is given
       at the next ``clk_cfg_out`` edge, and a new access is taken after it
       has been accepted. A ``ref_pulse`` that is high as the reset ends
       counts as a pulse edge in the first cycle.
   * - ``rst_ain_n``
     - Samples on ``ain_*`` are dropped, and the FIFO is flushed as one unit.
       The core loses its input period measurement, so the next frame is
       muted and the stream returns to STOPPED. Output frames (silent) and
       the AXI slave go on.
     - The input frame in progress is lost.
     - The output plays again through the start sequence.
   * - ``rst_cfg_n``
     - RW registers, STICKY and the window state take their reset values at
       the third clk_cfg edge after the fall. The core then sees
       ``CTRL.enable`` low, so the stream returns to STOPPED at the next
       frame update (IDLE stays IDLE), or one update later when the frame
       had decided to start before the clear, and the output is muted, and the frame
       rate follows the reset ``FRAME_STEP`` (48 kHz). Core status and SRAM
       contents are kept.
     - An AXI access is handled as the next table says. Events during the
       reset are not recorded in STICKY.
     - The registers read their reset values.

AXI accesses cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes the write address and the write data in one handshake, so a
write has no step with only one of them taken. An access is in one of four
steps when a reset falls: offered and not yet handshaken (its ready signal
low or high), handshaken with the response not yet given (a window access
waiting for its bank or its acknowledge), or handshaken with the response
waiting for ``cfg_bready`` or ``cfg_rready``. A register access is performed
in its handshake cycle and answers at the next edge, so only a window access
can be in the third step.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Step at the fall
     - ``rst_core_n``
     - ``rst_cfg_n``
   * - Offered, ready low or high
     - No handshake during the reset. The master holds the access, which is
       taken once the core has left reset and is answered normally (a
       register read returns the reset value of an RO register).
     - No handshake during the reset. An offer still held after it is taken
       from the third ``clk_cfg_out`` edge after the rise.
   * - Register access handshaken, response waiting
     - The access was performed before the fall. The response (OKAY, with
       the read data of the handshake cycle) holds until it is accepted.
     - The response is dropped at the fall. A register write was performed,
       and then takes the reset value with the other registers.
   * - Window access handshaken, response not yet given
     - Answered SLVERR at the first ``clk_cfg_out`` edge after the core
       leaves reset when the fall comes 0 to 2 clk_core cycles after the
       handshake, or 0 to 3 when the store waits for a sequencer read. A
       fall in the next cycle, the last before the normal response, finds
       the access acknowledged by the coefficient store, and it answers
       OKAY at its normal time, a read with the word. A window write always
       reaches its SRAM before the core sees the reset, so the word is the
       new one. A window read leaves the word unchanged,
       and the data of a SLVERR response is undefined.
     - No response. The store completes the access, so a window write
       leaves the new word.
   * - Window access, response waiting
     - As for a register access.
     - The response is dropped at the fall. A window write has left the new
       word.

A coefficient word is written by one SRAM write of all four bytes at a clock
edge, so an access cut by either reset leaves the old or the new word, never
a mix of the two. The master repeats a window read answered SLVERR. It need
not repeat a window write answered SLVERR, although doing so is harmless.
The master of the configuration bus is normally reset with ``rst_cfg_n``, as
AXI masters and slaves share a reset. It must treat every access without an
accepted response as lost and issue it again after the reset.

A register access offered in any cycle from the fall of ``rst_core_n`` to the
end of the core reset therefore never reads a core register in reset. It is
taken after the reset and reads STATUS as 0x00000010 and every other RO
register as its reset value. One handshaken before the fall reads the values
from before the fall, STATUS included, whose state, locked and muted bits
clear together at the second clk_core edge after the fall.

Frames cut by the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame on the east port whose beats are not all transferred when
``rst_core_n`` falls ends there, without ``out_last``. A beat that waits with
``out_valid`` high and ``out_ready`` low is withdrawn as ``out_valid`` falls,
and is not transferred. After the reset the first beat on the port is channel
0 of a new frame, and every frame is whole again: 16 beats, channels 0 to 15
in order, ``out_last`` on channel 15 and one ``out_time``. A receiver tells a
cut frame by a channel 0 that arrives before the ``out_last`` of the frame in
progress, and drops the beats of the cut frame. At the supported output
rates (44.1 to 192 kHz) no other case gives a frame of fewer than 16
beats, since a frame dropped for backpressure is dropped whole and no phase
correction makes a frame shorter than its passes.

How the slave meets the reset rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave's ready flops (``cfg_awready``, ``cfg_wready``,
``cfg_arready``) are cleared asynchronously by the core reset's synchronizer
output, ``core_reset_n``, combined with the configuration reset, so no
handshake completes from the fall of either reset. Every register that the
slave reads takes its reset synchronously from ``core_sreset_n``, the lock
count behind ``STATUS.locked`` included. STATUS therefore clears its state,
locked and muted bits together, and a read never sees a locked bit of 0
beside a state of PLAY.

Releases up to 1.2 did not meet these rules. There the slave saw
``rst_core_n`` only through the two-stage synchronizer of
``core_sreset_n``, so handshakes still completed at the first two clk_core
edges after the fall. An access whose ready signal was already high was
performed and answered OKAY during the reset, and one whose ready signal
rose at the second edge was taken but not performed and answered SLVERR, so
a write offered just after the fall was lost. The lock count was cleared at
once by the fall, and a STATUS read there could return 0x00000023. A chip
that still carries release 1.2 sees that behaviour. Release 1.3 corrected it
with a patch applied to the layout, and from release 2.0 the correction is
part of ``rtl/``.

Bench runs
~~~~~~~~~~

Every run of the testbench starts with all three resets asserted together,
and in every run the bench checks that no AXI ready or valid signal is high
while ``rst_core_n`` or ``rst_cfg_n`` is low (no run makes a response wait
across a reset), that ``out_valid`` and ``out_wck_strobe`` stay low
during ``rst_core_n``, and that ``clk_cfg_out`` keeps its 26.666 ns period.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Reset
     - Run
     - In mid-traffic
     - First access after it ends
   * - ``rst_core_n``
     - ``test=reset_core``
     - A stream of 192 kHz in and 176.4 kHz out plays, an input frame is at
       channel 3, and a window read has just been taken. The read answers
       SLVERR, the coefficient words are unchanged, and no sample is lost
       beyond those of the reset, duplicated or invented.
     - A read of WRITE_FRAME, offered as the reset ends, answers OKAY with
       0xFFFF0000 once the SLVERR is accepted. Channel 0 is driven at the
       first clk_ain edge after the rise, and the bench accepts that frame
       kept or lost. The output plays again through the start sequence.
   * - ``rst_core_n``
     - ``test=registers``
     - Window reads cut by the reset 0, 1 and 2 clk_core cycles after their
       handshake answer SLVERR and leave the word unchanged.
     - WRITE_FRAME reads 0xFFFF0000.
   * - ``rst_ain_n``
     - ``test=reset_ain``
     - The same stream plays and an input frame is at channel 5.
     - Channel 0 is driven at the first clk_ain edge after the rise, and the
       bench accepts that frame kept or lost. A window read right after the
       reset answers OKAY with the loaded word.
   * - ``rst_cfg_n``
     - ``test=reset_cfg``
     - The same stream plays, but no AXI access is in progress at the fall.
       FRAME_COUNT and a coefficient word are kept, and the state is STOPPED
       two frames later.
     - A read of CTRL, offered during the reset, answers OKAY with 0 once
       the ready signals rise. STICKY, FRAME_STEP, TARGET_DELAY, LOOP_SLEW
       and RATIO_HI read their reset values.

``test=idle_resets`` applies each reset alone in idle. It holds
``ref_pulse`` high as ``rst_core_n`` ends, and the edge is captured in the
first cycle out of reset. It places channel 0 at the first and then the
second clk_ain edge after ``rst_core_n`` rises (dropped, then taken), and at
the second and then the third after ``rst_ain_n`` rises (dropped, then
taken).

The reset bench (``tests/asrc_reset_tb.sv``) places each reset alone in
mid-traffic at every port, at offsets of 0 to 3 cycles from the handshake
or beat that it cuts, and checks every port in the reset window and after
it against the tables above. Its runs and the cases that each covers are
listed in *Release 1.3: functional ECO of release 1.2 at the resets*, Bench
on release 1.2.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Requests
     - Outcome
     - Bench run
   * - AXI write and read offered in the same cycle
     - The write is taken first, and the read after the write's response
       has been accepted, so a read of the same register returns the new
       value.
     - ``test=registers`` (PHASE_SLEW), ``test=reset_cfg`` (CTRL)
   * - AXI read offered with only one of ``cfg_awvalid`` and ``cfg_wvalid``
     - The read is taken, and the write waits until both are high.
     - none
   * - A new offer while a response waits for ``cfg_bready`` or
       ``cfg_rready``
     - Not taken until the response is accepted. The response holds still.
     - ``test=registers`` (bready held low for 3 cycles), and the read held
       behind the write in the two runs above
   * - Bus write and a core update of one register
     - Cannot happen outside STICKY (next row). RW registers are written
       only by the bus and RO registers only by the core, and writes to RO
       and unmapped addresses are ignored.
     - ``test=registers`` (every RW register rewritten and all read back,
       writes to ID, STATUS, FRAME_POS, WRITE_FRAME and unmapped addresses)
   * - STICKY clear and a new event of the same bit in one clk_cfg cycle
     - The bit stays set.
     - none
   * - Read of an RO register while the core updates it
     - The register is read whole at one clk_cfg edge, so it holds the value
       from before or after the update. A value in two registers
       (INCR_LO and INCR_HI, REF_PTP_LO and REF_PTP_HI) can come from two
       updates when one falls between the two reads.
     - Every stream run reads the per-frame status from cycle 150 and checks
       it against the frame. No run reads during an update.
   * - Write of FRAME_STEP while the frame timer runs
     - The new step counts from the next clk_core cycle, and ticks fall on
       the same cycles as with an add in every cycle.
     - Every run writes FRAME_STEP with the timer running, and
       ``test=reference`` checks the intervals of later frames.
       ``test=idle_registers`` and ``test=idle_resets`` check every tick
       after a write in idle and after the configuration reset against an
       add in every cycle.
   * - Window access and a sequencer read of the same bank in one cycle
     - The sequencer has the cycle and the access takes the next one.
     - Runs that load coefficients after the reset (``test=workload`` and the
       other stream runs, ``test=registers``) make window accesses while the
       muted frames run passes, and read words back. No run aims an access at
       a chosen cycle.
   * - Window write during a pass
     - Reads of that word later in the pass return the new word, earlier
       ones the old.
     - none (the loads fall in muted frames)
   * - Window access while idle
     - The coefficient gate opens for the access alone, and the access is
       served at once.
     - ``test=idle`` (1,024 words written and read back in IDLE, with no
       MAC pass); ``test=idle_registers`` (words around ticks, answered two
       clk_cfg cycles after a register access would be)
   * - History write and a MAC read of the same SRAM
     - The MAC read has the cycle, and the write waits in its SRAM's
       4-entry queue. A fifth waiting sample is dropped and sets
       ``STICKY.queue_overflow``. A dropped channel-15 sample still
       completes its frame in ``WRITE_FRAME`` bits 31:16, although its word
       in the SRAM is the old one.
     - ``test=registers`` (33 samples pushed across the reads, and three
       frames back to back); the runs at 192 kHz in and 176.4 kHz out move
       the input across the reads and check the played samples against the
       model
   * - A push to a full write queue in a cycle in which the queue writes
       its oldest entry
     - The push is dropped and sets ``STICKY.queue_overflow``. Fullness is
       judged before that cycle's write, so the entry that the write frees
       is not used.
     - ``test=r19_overflow_last`` (pushes dropped while a pass holds the
       queue); no run aims a push at the first free cycle
   * - A sample at a full input FIFO
     - The sample is dropped and ``STICKY.fifo_overflow`` is set.
     - none
   * - A sample out of channel order
     - The frame is dropped and ``STICKY.capture_error`` is set. In PLAY
       the loop error steps by about one frame, and the ratio loop takes
       the step out while the stream plays on.
     - ``test=registers``; ``test=i4_loop_lost_frame`` (192 kHz in PLAY at
       the reset ``LOOP_GAIN`` and ``LOOP_SLEW``, channel 5 of one frame
       missing)
   * - A channel 0 before channel 15 of the frame in progress
     - The channel 0 is dropped with the frame in progress, and so is the
       frame that it starts: capture waits for the next channel 0. The
       ``T16`` window starts again there, and the last ``T16`` stays valid.
       The stamps either side of the two dropped frames are two periods
       apart, inside the gap limit, so the stream plays on.
     - ``test=i1_early_channel0`` (48 kHz in PLAY, a frame cut after
       channel 0 to 13 every 40 frames, clk_ain 135 ppm slow)
   * - The input comes back after a stop of k x 2^32 clk_core cycles
       (k of 1 or more) to within 2.5 input frame periods (``T16 / 8 +
       T16 / 32``, or 4,096 cycles while no ``T16`` is known)
     - The stamps either side of the stop differ by no more than the gap
       limit modulo 2^32, so the stop is not seen as a gap. The ``T16``
       window in progress runs on across the stop and reads up to 1.5 input
       frame periods long or one period short, and the measurement stays
       valid. A stop of 57 s has taken the block to IDLE at any
       ``IDLE_FRAMES``, so the stream starts again through STOPPED with its
       17 stamped frames, and its increment may come from that ``T16``, up
       to 9.4% off, which the ratio loop takes out before the stream
       locks.
     - none for the stop (it would need 57 s of simulation or a deposit);
       the start from such a ``T16``: ``test=r32_start_late_frame`` and
       ``make check-loop-step``
   * - The first beat of a frame (cycle 70) while beats of the previous
       frame still wait, on the port or in the buffer
     - The new frame is dropped whole, the held beats stay stable, and
       ``STICKY.frame_dropped`` is set. A beat on the port that is
       transferred at the end of cycle 70 does not count.
     - ``test=backpressure``
   * - ``CTRL.enable`` cleared while a start is due, in the frame that
       starts the stream
     - A clear that the core sees from cycle 72 of the frame on does not
       stop that frame's start. The state goes to LOCKING with the start-up
       ``INCR``, LOOP_ERROR is formed with it, and the state returns to
       STOPPED at the next update. A clear seen in cycle 71 or earlier
       stops the start, and the frame stays STOPPED with the old ``INCR``
       and a LOOP_ERROR formed with it. A set of ``CTRL.enable`` seen after
       cycle 71 starts the stream one frame later.
     - ``test=i7_enable_cut`` (clears seen from every cycle of 70 to 111)
   * - A pulse edge in a tick cycle or the cycle before it
     - The phase of that cycle does not yet hold the tick's correction, so
       the correction is taken off the measured error.
     - ``test=idle_reference`` (in idle, edges from two cycles before to
       two cycles after the tick that applies a correction)

Changes in release 2.3
----------------------

Release 2.3 changes one behaviour of release 2.2, in the ratio loop. It
adds no port, no register and no STATUS bit, and every reset value is that
of 2.2. The runs of R32's start fail on 2.2's RTL (``rtl/`` of a9b2318),
where ``make fix-bench-release-2-2`` runs them and expects each to fail.
``test=r32_start_late_frame`` and ``test=r32_clock_stop_restart`` join the
sign-off's fix bench, and ``test=r32_start_late_frame_lanes4`` runs on a
copy of the RTL with ``LANES`` = 4 in ``make check-fix-bench``. In the
release build of 2.3 all 23 runs of the fix bench passed on the RTL and the
20 netlist runs on both netlists, and the two R32 start runs failed on
2.2's RTL by their own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 30

   * - Id
     - Release 2.2
     - Release 2.3
     - Bench run
   * - R32
     - A stream whose start-up increment is more than about 2.5% off (at
       ``KP`` 6), as after a ``T16`` that spans a short pause of the input,
       stays muted in LOCKING for good and re-centres whenever ``|e|``
       reaches 2 frames.
     - The loop takes out a start-up increment up to 9.4% off at every
       supported ``LOOP_GAIN`` and ``LOOP_SLEW``, and the stream goes on to
       FILL and PLAY. The error can swing after the lock before it settles
       (*Fulda-ASRC specification*, Ratio loop).
     - ``test=r32_start_late_frame`` (192 kHz, input frame 6 half a period
       late, start-up ``INCR`` 3.0% low, PLAY 2,550 output frames after the
       start), ``test=r32_start_late_frame_lanes4``;
       ``test=r32_clock_stop_restart`` (48 kHz, clk_ain held for 100,000
       cycles in a frame) plays on 2.2 as well

Changes in release 2.2
----------------------

Release 2.2 changes eight behaviours of release 2.1 at the ports and in the
registers. It adds no port, no register and no STATUS bit, and every reset
value is that of 2.1. Each fault has runs of the fix bench that fail on
2.1's RTL (``rtl/`` of b2f7952 with ``eco/fixes.patch``), where ``make
fix-bench-release-2-1`` runs them and expects every one to fail. ``make
check-fix-bench`` runs every run of the fix bench on the RTL and on its
synthesized and routed netlists, and each must pass. Two runs go on the RTL
alone: ``test=i3_lanes4_short_frame`` needs a copy of the RTL with
``LANES`` = 4, and ``test=i8_lost_reference_long`` moves core time beyond
what a deposit on a netlist reaches. Where a case needs more cycles than a
run can take, the bench moves a counter close to its wrap by deposit. The
sign-off's bench cannot deposit, so it runs the twelve runs of R15, R17,
R19, R25, R27 (at ``LANES`` = 8), R28, R29, R30 and R31, and leaves the
runs of R16, R18 and ``test=i2_long_stop_fill`` (170 ms of core time) to
``make check-fix-bench``. In the release build of 2.2 all 20 runs passed
on the RTL and the 18 netlist runs on both netlists, and the 11 runs of
2.2's fixes on 2.1's RTL each failed by its own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 30

   * - Id
     - Release 2.1
     - Release 2.2
     - Bench run
   * - R18
     - ``out_time`` falls back by 57.27 s every 2^32 clk_core cycles
       without a reference pulse.
     - ``out_time`` counts on from the last pulse edge, and the time since
       it wraps only after 2^56 cycles (30.4 years).
     - ``test=r18_lost_reference`` (core time moved 2^32 - 16,384 cycles
       ahead by deposit), ``test=i8_lost_reference_long`` (core time moved
       to 2^32 and 2^33 cycles after the pulse, and on the RTL to 2^44
       cycles and to 15 years)
   * - R25
     - An early channel 0 in PLAY can drop the input period measurement,
       depending on the clock phases, and the stream then goes through the
       whole start sequence again, muted.
     - The two dropped frames keep the measurement, and the stream plays
       on. The gap limit is 2.5 input frame periods.
     - ``test=i1_early_channel0``
   * - R26
     - After a stay in STOPPED of more than 32,768 input frames the stream
       starts but stays muted in FILL until ``rd_ptr`` has gone round, up
       to 32,768 more input frames (0.17 s at 192 kHz, up to 0.74 s at
       44.1 kHz).
     - After a stay of any length the stream leaves STOPPED once 17 input
       frames have been stamped since the entry, and leaves FILL once
       ``rd_ptr - 63`` has reached the first of them. After a long stay the
       output plays as soon as the loop has locked.
     - ``test=i2_long_stop_fill`` (33,000 input frames at 192 kHz in
       STOPPED), ``test=r16_long_stop`` (frame counters moved to 0x7FF8 by
       deposit)
   * - R27
     - A phase correction can make a frame shorter than its passes. At
       ``LANES`` = 4 and 192 kHz a frame of 196 cycles loses channels 8 to
       15, and every later beat carries a channel number 8 higher than its
       data's until the next core reset. At ``LANES`` = 8 a frame can be
       one cycle shorter than half a frame period.
     - No frame is shorter than three quarters of a frame period (294
       cycles at 192 kHz), and every frame numbers its beats from channel
       0.
     - ``test=i3_lanes4_short_frame`` (``LANES`` = 4, 192 kHz),
       ``test=i3_half_frame_limit`` (48 kHz)
   * - R28
     - At the reset ``LOOP_GAIN`` and ``LOOP_SLEW``, one lost input frame
       in PLAY starts a swing of the loop error that grows until the window
       is lost.
     - The loop takes the step out with the error never past the step and
       locks again, for ``LOOP_GAIN`` and ``LOOP_SLEW`` in the range of
       `Register map`_.
     - ``test=i4_loop_lost_frame``
   * - R29
     - A stream that leaves STOPPED and comes back to it while the input
       has stopped can start again one frame later, re-centred on the old
       stamp, with no frame stamped since it came back.
     - Every entry to STOPPED, a stop and restart and a wake from IDLE
       included, needs 17 new stamped frames, also when the input has
       stopped in between.
     - ``test=i5_reenter_stopped``, ``test=r16_restart_short``,
       ``test=r16_idle_wake``
   * - R30
     - After power-up LOOP_ERROR depends on the power-up state of the stamp
       registers (unknown in a four-state simulation), and after a core
       reset it is formed from the last stamp before the reset.
     - Until the first stamp after a core reset, LOOP_ERROR is formed from
       a stamp of frame 0 at core time 0 (`Register map`_).
     - ``test=i6_loop_error_reset_power``,
       ``test=i6_loop_error_reset_core``
   * - R31
     - When ``CTRL.enable`` is cleared in a frame after it has decided to
       start, the frame stays STOPPED with the old ``INCR``, but LOOP_ERROR
       is formed with the start-up increment.
     - Each frame either starts (LOCKING, start-up ``INCR``, LOOP_ERROR
       formed with it) or does not (STOPPED, old ``INCR``), as `Where
       requests meet`_ gives.
     - ``test=i7_enable_cut``

Release 2.1's four changes against release 2.0 (R15, R16, R17 and R19)
stand, and their runs of the fix bench (``test=r15_*``, ``test=r16_*``,
``test=r17_*`` and ``test=r19_overflow_last``) pass on the RTL of 2.2 as
well.

A stay in STOPPED counts only the frames stamped since its own entry. When
the state leaves STOPPED and comes back to it with no input sample in
between, which happens only while the input has stopped, the count starts
again at the new entry, so the stream stays in STOPPED until 17 new frames
have been stamped.

R19 counts a frame as complete although the word of its dropped
channel-15 sample in the SRAM is the old one, so channel 15 of that frame
plays what the address last held, the sample of 256 frames earlier. A
dropped sample sets ``STICKY.queue_overflow``, and with the sender limits
of `Audio input`_ no queue overflows.
