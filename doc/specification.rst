Fulda-ASRC specification
========================

Fulda-ASRC converts 16 audio channels that arrive on an asynchronous serial
input to an output frame rate that is locked to the house video reference and
to PTP time. It is one flat block, ``asrc``, on sky130hd (sky130_fd_sc_hd) with
ten sky130_sram_2kbyte_1rw1r_32x512_8 macros and a 75 MHz core clock. Each
output frame carries its presentation time, so a downstream mixer can align
the audio with video to the sample.

This document is the specification that the RTL, the reference model and the
testbench are written from, and the plan of the block as it was built. The
ports and registers are specified in *Fulda-ASRC interface*. Figures of the
built block stand in tables, and each table names the run that gave them.
The release build of 2.3 is a fresh clone of commit 40c5f33 built from an
empty build folder through sign-off, the project's checks and the hand-off
views (``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``).

Release 2.3 is a base-layer build from ``rtl/``, and this document gives
its function. ``rtl/`` holds the four fixes that release 2.1 made in metal
(R15, R16, R17 and R19), the fixes of R18 and R25 to R31 (*Fulda-ASRC
design review*, Review of release 2.2) and the fix of R32 (see Ratio
loop).

Data flow
---------

A sample enters on ``ain_*`` in the clk_ain domain and crosses into clk_core
through an 8-entry FIFO. The input capture unit pops it, stamps the start of
each input frame with bits 31:0 of the core time, and pushes the sample into the
write queue of its history SRAM. Eight history SRAMs each hold two channels of
256 input frames.

A numerically controlled oscillator, the frame timer, marks the output frames.
At each frame tick the controller adds the phase increment to the 56-bit read
position and hands the position to the MAC array. The MAC array reads 64
history frames of every channel, multiplies them by coefficients interpolated
from a 64-tap, 32-phase prototype and accumulates each channel in its own lane.
The output stage sends the 16 results as one frame of valid/ready beats with
the frame's presentation time.

Between frames the controller runs two loops. The ratio loop compares the read
position with the input time stamps and steers the phase increment so that the
read position stays a fixed number of input frames behind the writer. The phase
loop compares the frame timer with ``ref_pulse`` and slews the frame timer onto
the video reference.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Contents
   * - clk_core
     - port ``clk_core``
     - 13.333 ns
     - 0.400 ns
     - everything not listed below
   * - clk_cfg
     - clock gate on clk_core, open on alternate cycles, then the activity
       gate
     - 26.667 ns
     - 0.800 ns
     - AXI4-Lite slave and register file
   * - clk_cfg_out
     - clk_cfg forwarded on port ``clk_cfg_out``
     - 26.667 ns
     - 0.800 ns
     - the AXI master outside the block
   * - clk_ain
     - port ``clk_ain``
     - 40.690 ns
     - 1.221 ns
     - input sample register and FIFO write side

Hold uncertainty is 0.050 ns on every clock. The setup uncertainties are 3% of
each period. Every rising edge of clk_cfg is also a rising edge of clk_core, so
paths between the two are timed as synchronous paths. clk_ain is asynchronous
to both, and only the input FIFO and the reset synchronizers cross from it.

clk_cfg is made by a clock gate whose enable toggles on every clk_core edge.
The toggle register is cleared only while ``rst_core_n`` and ``rst_cfg_n`` are
both asserted, seen through a synchronizer on clk_core. A reset of one domain
alone therefore never stops or speeds up clk_cfg or ``clk_cfg_out``. While
both resets are asserted, the internal clk_cfg runs at the clk_core rate, so
that the synchronous resets of the configuration registers take effect even
when both resets end together, and ``clk_cfg_out`` stays low. Only the
reset chains of the configuration domain change state in that time, and their
flop-to-flop paths are far shorter than 13.3 ns. ``clk_cfg_out`` has its own
gate with the same toggle, so the port is not a sink of the internal tree.

The divided clock drives only the two configuration reset synchronizers and a
second gate, the activity gate, which makes the internal clk_cfg. Because the
activity gate is clocked by the divided clock, its enable is an ordinary
clk_cfg path with a whole clk_cfg period to settle, and the AXI inputs reach
it within their 12 ns budget. During the joint reset its enable is held high
by the configuration reset, so the fast edges of that time need no timing of
it.

Modes
-----

``func`` is the functional mode. ``shift`` is scan shift at 25 MHz (40.0 ns
period, 1.200 ns setup uncertainty). In shift mode ``test_mode`` is high, which
opens every clock gate through its test enable, so clk_cfg equals clk_core, and
passes each reset port straight through its synchronizer. ``clk_core`` and
``clk_ain`` both run at 40 ns. The shift SDC holds the reset ports inactive.
Capture at speed is not a mode of this block.

There are eight scan chains: seven on clk_core and clk_cfg, and one on
clk_ain. No chain ends on the first stage of a synchronizer.

Long-life grade
---------------

The grade only tightens the installed kit. Nothing in the kit is edited,
and the flow and the sign-off read the kit's files or run-time copies of
them. These files apply it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Applied by
   * - Late derate at ss_100C_1v60, data and clock cells
     - 1.05 x 1.08 = 1.134 (5% OCV and 8% aging)
     - ``constraints/asrc_func.sdc`` and ``constraints/asrc_shift.sdc``
   * - Late derate at tt_025C_1v80 and ff_n40C_1v95, cells
     - 1.05 (OCV only)
     - the same two SDC files
   * - Early derate, cells; net derate, early and late
     - 0.95; 0.95 and 1.05 at every corner
     - the same two SDC files
   * - SRAM derate (the SRAM has a typical view only)
     - late 1.10, at ss 1.10 x 1.08 = 1.188; early 0.90
     - the same two SDC files
   * - Maximum transition, data nets
     - 0.75 ns, down from the kit's 1.5 ns
     - the SDC files for timing; ``flow/grade/long_life.tcl`` writes Liberty
       copies at ss and ff with the limit, which the flow's repair reads
   * - Maximum transition, clock nets
     - 0.40 ns
     - the SDC files (``-clock_path``); the Liberty copies for the pins of
       clock buffers, inverters and gates and for clock inputs
   * - Clock nets from each clock port through the root clock gates, and
       each gate's output net to its first tree buffer
     - met3 and met4 only, twice minimum width and spacing
     - ``flow/grade/clock_rule.tcl`` sets rule ``CLOCK_ROOT`` (0.6 um
       width and spacing on met3 and met4) and the layer range on each of
       these nets after the clock tree. ``flow/clock_widen.tcl`` widens the
       router's narrow pieces after the routed repair, and
       ``scripts/clock_route_report.py`` checks the routed nets' layers,
       widths and spacing.

The derates are written once in each SDC and chosen by the corner's role,
so the flow times setup with the slow-corner figures at both of its corners.
The Liberty copies only lower limits that lie above the grade's. One change
goes the other way: the copy of the SRAM's timing view drops the kit's
0.04 ns transition limit on the address and mask pins, which no cell of the
kit can meet, and the 0.75 ns data limit holds those pins instead. The
sign-off configuration lists the same pins with that reason. The copy of the
SRAM abstract adds a gate area to each input pin, so that antenna repair
sees the nets into the macros.

The sign-off writes the constraints as it read them and the views it used
for each mode and corner (``effective.sdc`` and ``sta.tcl`` in its timing
folder). The whole sign-off of the release build read the kit's own
Liberty files of each corner and the kit's typical SRAM view, with
parasitics of its own extraction, the routed DEF and the grade's SRAM
abstract. So the derates and limits that it applied came from the two SDC
files, and the Liberty copies served the flow alone.

.. list-table:: The grade as the sign-off of the release build of 2.3 read it
   :header-rows: 1

   * - Corner, both modes
     - Late, cells
     - Late, SRAM
     - Early, cells and SRAM
     - Late, nets
     - Maximum transition, data and clock paths
   * - ss_100C_1v60
     - 1.134
     - 1.188
     - 0.95 and 0.90
     - 1.05
     - 0.75 ns and 0.40 ns
   * - tt_025C_1v80
     - 1.05
     - 1.10
     - 0.95 and 0.90
     - 1.05
     - 0.75 ns and 0.40 ns
   * - ff_n40C_1v95
     - 1.05
     - 1.10
     - 0.95 and 0.90
     - 1.05
     - 0.75 ns and 0.40 ns

The table is read from the ``effective.sdc`` of each corner and mode of
that run. The sign-off's own SDC check found the same derates and limits
in force at all three corners of both modes.

The electrical check of the release build of 2.3 found no pin over its
limits. The slowest edges that it names at ss are SRAM address inputs, 0.518
ns at ``addr0[6]`` of H1 and 0.506 ns at ``addr0[8]`` of C0. The routed
repair works to a 0.70 ns data limit, so that data edges stay under 0.75 ns
in the sign-off's own extraction (route-30 read 0.7513 ns at an SRAM data
input).

That check does not hold the clock trees to 0.40 ns, though. The timing
tool does not apply a clock's ``-clock_path`` limit to a propagated tree,
so every pin there is held to the 0.75 ns design limit.
``make check-clock-slew`` stands in for it. It reads the slew of every
clock-network pin with the sign-off's views, constraints and parasitics and
holds it to 0.40 ns. On the release build of 2.3 none of the 8,465
clock-network pins is over 0.40 ns at ss, tt or ff. Read again with a
0.30 ns limit, the slowest are ``clkbuf_leaf_17__1268_/A`` and
``clkbuf_leaf_18__1268_/A`` of the coefficient tree at 0.368 ns at ss,
32 ps under the limit.

The routed DEF carries ``CLOCK_ROOT`` on all 18 root clock nets. The router
keeps the rule's spacing along a wire but not at a line end or a corner.
``flow/clock_clearance.tcl`` runs after the routed repair. It routes again
every net with metal within the rule's spacing of a rule net, and every
rule net that comes within it of supply or macro metal, which cannot move,
around an obstruction over that metal. The router also narrows a wire of
the rule to the default width for its last 1.5 to 1.8 um into a pin.
``flow/clock_widen.tcl`` then writes each narrow met3 or met4 piece of a
root clock net again under the rule, one at a time, and keeps a piece
narrow only where widening it adds a rule violation or a wiring fault.
In the release build of 2.3 the clearance step found no shape to move,
and the widening step widened 2 pieces, one on each clock port's net, and
left 2 narrow for the rule's spacing. Each root clock sink moves into a row
of the flipped orientation, where its clock pin lies under a met3 track,
and where the legalizer puts it back, into a free gap of such a row within
20 um. In the release build of 2.3, 5 clk_ain synchronizer stages beside
the root gates found no gap. The clock-route report also measures spacing
on the GDS, fill included: every met3 and met4 shape of a root net must
stand 0.6 um from every other shape on its layer.
On the release build of 2.3 it finds no fault on the 18 root nets or on
the 8 port-skew nets of the rule.

Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95.

Numeric formats
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - input sample, output sample
     - signed 24-bit integer
     - history word bits 23:0, bits 31:24 written as zero
   * - coefficient
     - signed 16-bit, Q1.15
     - two per 32-bit window word
   * - interpolation fraction f
     - unsigned 12-bit, f/4096
     -
   * - interpolated coefficient
     - signed 16-bit, Q1.15
     -
   * - lane accumulator
     - signed 48-bit
     - product x c is 40 bits
   * - read position R
     - unsigned 16.40 (56 bits)
     - rd_ptr[15:0] and acc[39:0], in input frames
   * - phase increment incr
     - unsigned 3.40 (43 bits)
     - input frames per output frame
   * - core time
     - unsigned 56-bit, clk_core cycles
     - free running, wraps after 2^56 cycles (30.4 years); the input stamps
       and ``REF_CORE_TIME`` take bits 31:0
   * - frame timer phase
     - unsigned 0.32
     - fraction of an output frame
   * - loop error e
     - signed 8.24 (32 bits)
     - input frames
   * - presentation time
     - unsigned 64-bit, nanoseconds of the PTP epoch
     -

Input capture
-------------

Samples arrive on ``ain_valid``, ``ain_chan`` and ``ain_data`` at the rising
edge of clk_ain. An input frame is 16 samples in channel order 0 to 15. The
sender places at least one idle clk_ain cycle between two samples and sends no
more than one input frame every 128 clk_ain cycles (192 kHz). A sample whose
channel is not the one expected is dropped with the rest of its frame, the
sticky bit ``capture_error`` is set, and capture waits for the next channel 0.
The expected channel starts at 0 after every reset and flush. Samples of
channels other than 0 that arrive before the first channel 0 after a reset or
flush are dropped without setting ``capture_error``.

The FIFO is 8 entries of 28 bits (channel and data) with Gray-coded pointers.
It is written on clk_ain and read on clk_core. The core side pops at most one
sample per cycle and pushes it into the write queue of SRAM ``chan mod 8``.
When that queue is full the sample is dropped and ``queue_overflow`` is set;
with the sender limits above this cannot happen. A full FIFO drops the new
sample and sets ``fifo_overflow``.

Input frames are numbered by the 16-bit write frame index ``wr_frame``. A
sample of channel ``c`` in frame ``j`` is written to SRAM ``c mod 8`` at
address ``{c[3], j[7:0]}``. ``wr_frame`` advances when channel 15 is popped.
When the channel-0 sample of frame ``j`` is popped, the core time of that
cycle is the frame's time stamp ``s_j``. The newest complete frame is the last
frame whose channel-15 sample has been written to its SRAM, or dropped by a
full queue. Because every queue drains at the same rate
and samples are pushed in channel order, all other channels of that frame
are written by then. A dropped channel-15 sample is counted in its push
cycle. When a queued channel-15 sample of SRAM 7 is written in that same
cycle, the second count is owed by one flop on the input gate and added at
the next push to SRAM 7.

The input period is measured as ``T16``, the difference of two stamps 16 input
frames apart (20 bits, saturating), in back-to-back windows of 16 frames.
Two stamps more than 2.5 input frame periods apart (``T16 / 8 + T16 / 32``,
each term rounded down) are a gap, and while no ``T16`` is known yet the
limit is 4,096 cycles. A gap restarts the window and drops the measurement,
so that a restart never uses a period measured across a gap. Every order
error restarts the window at the next channel 0 that capture takes, and the
last ``T16`` stays valid. The stamps are 32 bits wide, so a stop of k x 2^32
cycles to within the gap limit is not seen as a gap (*Fulda-ASRC
interface*, Where requests meet).

The limit lies halfway between the two cases that it must tell apart. An
early channel 0 drops the frame in progress and the frame that it starts,
so the stamps either side of it are two periods apart and must not count as
a gap. An input that misses two whole frames or more puts its stamps three
periods or more apart and must count. With ``F`` the input frame period in
clk_core cycles, the stamps of a sender whose clk_ain and source are each
within 1000 ppm move by up to one clk_ain cycle (3.06 cycles) and one cycle
of the synchronizer, 4.1 cycles in all. ``T16`` carries the same 4.1
cycles, which are 0.64 cycles in the limit, and the two roundings lose less
than 2 cycles. We allow the period 0.4% of drift between the ``T16`` window
and the gap. The margins are then:

.. list-table::
   :header-rows: 1

   * - Case
     - Stamp difference
     - Margin to the limit
     - 192 kHz + 1000 ppm (F = 390.2)
     - 44.1 kHz - 1000 ppm (F = 1702.4)
   * - early channel 0, two frames dropped
     - at most 2 x 1.004 F + 4.1
     - 0.492 F - 6.7 cycles under
     - 185 cycles
     - 831 cycles
   * - input missing two frames or more
     - at least 3 x 0.996 F - 4.1
     - 0.488 F - 4.7 cycles over
     - 186 cycles
     - 826 cycles

Before ``T16`` is known, two dropped frames at 44.1 kHz - 1000 ppm give at
most 3,409 cycles, 687 under the 4,096-cycle limit.

History write queues
--------------------

Each history SRAM has a 4-entry queue of address and data. A queue writes its
oldest entry through port 0 in any cycle in which no pass reads that SRAM. In a
frame the history reads occupy cycles 3 to 130, so at least 259 of the 390
cycles of a 192 kHz output frame are free. Channels ``k`` and ``k+8`` reach the
same queue at least 16 clk_ain cycles (48 clk_core cycles) apart, so no more
than three entries can wait through the 128 busy cycles, and four entries are
enough.

Frame timer and output frames
-----------------------------

The frame timer adds ``FRAME_STEP`` to its 32-bit phase every clk_core cycle.
The phase of a cycle is the value that the phase register holds in it, and a
frame tick is the first cycle that holds a phase after a carry. For 48 kHz
``FRAME_STEP`` is round(2^32 x 48000 / 75e6) = 2748779 (0x0029F16B).
Supported output rates are 44.1 kHz to 192 kHz.

The timer does not actually add on every cycle, because a 32-bit add and
register toggling at 75 MHz would be most of the idle power. We split time
into blocks of 16 cycles that follow the low four bits of the core time. The
held phase is the phase at the start of the block, so in cycle ``j`` of a
block the phase is the held phase plus ``j x FRAME_STEP``. The held phase
moves by 16 steps at the end of each block. A block in which a carry can fall
(the held phase plus 16 steps reaches 2^32) runs the add on every cycle
instead, as does every block with a tick or a change of ``FRAME_STEP`` at its
end. When ``FRAME_STEP`` changes inside a block, the block so far is folded
into the held phase with the old step, and the rest of the block runs on every
cycle. Ticks, borrows and corrections therefore land on exactly the same
cycles as with an add on every cycle, for any ``FRAME_STEP`` and correction.
At 48 kHz a frame of 1562.5 cycles runs about 18 of them with an add.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
   * - held phase
     - 32
     - phase gate: end of a block, ``FRAME_STEP`` changed, block on every cycle
   * - held step, borrow, every-cycle flag
     - 34
     - phase gate
   * - tick, ``frame_check``, ``frame_start``
     - 3
     - clk_core

The read position advances in the tick cycle. The next cycle judges the new
position's window and sets the frame's mute, and the one after that carries
``frame_start`` (cycle -1). Cycle 0 of the frame is therefore the third cycle
after the tick. ``out_wck_strobe`` is high for exactly cycle 0, in every
frame, including idle and muted ones.

Read position and phase accumulator
-----------------------------------

At each tick the controller advances the read position by the increment:
``{rd_ptr, acc} = {rd_ptr, acc} + incr``. The 40-bit fraction add, its carry
and the 16-bit integer add close in one cycle. The only other change of the
read position is a re-centring, described under Stream states.

The top 5 bits of ``acc`` are the phase ``p`` and the next 12 bits are the
interpolation fraction ``f``: ``p = acc[39:35]``, ``f = acc[34:23]``.

Filter
------

The prototype ``h[m]``, m = 0 to 2047, is a lowpass at 32 times the input rate.
Coefficient ``c[p][j]`` of phase ``p`` and tap ``j`` is ``h[32 j + p]``. The
neighbour phase of ``p = 31`` is phase 0 of the next tap, ``c[32][j] =
c[0][j+1]``, and ``c[32][63] = 0``.

For each channel the output sample at read position ``R = n + mu`` is

.. code-block:: text

   c_j  = (c[p][j] * 4096 + f * (c[p+1][j] - c[p][j]) + 2048) >>> 12
   sum  = 2^14 + d + sum over j = 0..63 of x[n - j] * c_j
   y    = saturate_24(sum >>> 15)

where ``x[i]`` is the channel's sample in history frame ``i mod 256``, ``d`` is
the lane's dither value and ``>>>`` is an arithmetic shift. ``saturate_24``
clamps to -8388608 and 8388607. The filter's group delay is 32 input frames.

Coefficient store
-----------------

Bank E holds the even phases and bank O the odd ones. Phase ``p`` and word
index ``t`` (0 to 31) are at address ``(p >> 1) * 32 + t`` of bank ``p[0]``.
The word holds tap ``t`` in bits 15:0 and tap ``t + 32`` in bits 31:16.

A pass runs its taps in the order 0, 32, 1, 33 and so on up to 31, 63. Both
banks are read in the same cycle, every other cycle: phase ``p`` from one bank
and phase ``p+1`` from the other, at word ``t`` each. For ``p = 31`` the
neighbour is phase 0 at word ``t + 1``, so bank E is addressed one word ahead.
For ``t = 31`` at ``p = 31`` the neighbour of tap 31 is bits 31:16 of word 0
of bank E (tap 32 of phase 0), and the neighbour of tap 63 is zero.

The coefficient window (upper 4 KB of the AXI space) reads and writes the
banks through port 0 in cycles in which the sequencer does not read that bank.
Outside passes every cycle is free, and during a pass every other cycle is.

Frame schedule
--------------

Cycle ``c`` of a frame is the clock period that starts at its rising edge
``c``. A register that is loaded in cycle ``c`` shows its new value from cycle
``c + 1``. An address that is on an SRAM's pins in cycle ``c`` is latched at the
end of that cycle, and the data comes after the falling edge of cycle ``c + 1``.

With ``LANES = 8`` a frame runs two passes of 64 taps. Pass ``q`` serves
channels ``8q`` to ``8q+7``, and lane ``k`` reads only history SRAM ``k``, at
address ``{q, (n - j)[7:0]}``. Tap ``i`` of the frame (``i = 64 q + m``, tap
``j`` = ``m/2`` for even ``m`` and ``m/2 + 32`` for odd ``m``) moves through
the pipeline as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - i
     - coefficient address at both banks, for even ``m``
   * - i + 1
     - coefficient word captured
   * - i + 2
     - interpolator difference and product
   * - i + 3
     - interpolated coefficient; history address at every SRAM
   * - i + 4
     - sample captured from ``dout0`` with no logic before the flop;
       coefficient in the lane's register
   * - i + 5
     - product reduced to carry-save form
   * - i + 6
     - accumulated; for ``m = 0`` the accumulator is loaded with
       ``2^14 + d`` plus the product

The last tap of pass 0 accumulates in cycle 69 and the last of pass 1 in cycle
133. In cycle 70 (pass 0) and 134 (pass 1) each lane rounds and saturates its
accumulator into its result register. The MAC array hands the eight results of
a pass to the output stage one per cycle, in channel order: lane 0's rounded
value directly in cycle 70 and lanes 1 to 7 from their result registers in
cycles 71 to 77. The output register takes each one in the same cycle, so with
``out_ready`` high channels 0 to 7 are on the port in cycles 71 to 78 and
channels 8 to 15 in cycles 135 to 142.

``frame_cycles`` counts from cycle 0 to the cycle of the last beat, inclusive:
143 cycles against the limit of 16 x 64 / 8 + 16 = 144. From a history address
to the lane's registered result is 4 cycles, against the limit of 10, and it is
the same for every channel and frame, so the presentation time includes it.
With ``LANES = 4`` a frame runs four passes, lane ``k`` reads SRAM ``k`` in
passes 0 and 2 and SRAM ``k + 4`` in passes 1 and 3, and a frame takes 267
cycles against the limit of 272. The shortest frame that a phase correction
can make at 192 kHz is 294 cycles (see Phase loop and presentation time).

Dither
------

The dither source has two linear feedback shift registers, reset to
``A = 0x12345678`` and ``B = 0x2345678``:

.. code-block:: text

   A (32 bits): A = {A[30:0], A[31] ^ A[21] ^ A[1] ^ A[0]}
   B (31 bits): B = {B[29:0], B[30] ^ B[27]}

One dither value is made by stepping both registers 15 times and taking
``d = A[14:0] - B[14:0]`` (signed, -32767 to 32767, triangular). Every frame
in which the MAC array runs takes 16 values, in channel order, whether the
frame is muted, dropped or played. Lane ``k`` in pass ``q`` gets value
``8 q + k`` of its frame. When ``CTRL.dither`` is 0 the lanes get zero, but the
registers still advance. Pass ``q`` takes its values in cycle ``6 + 64 q`` of
the frame, and ``CTRL.dither`` as the core sees it in that cycle decides
whether they are zero. A write during a frame can therefore change the dither
of its later passes only. The MAC array runs in every frame except in idle.

Ratio loop
----------

After each tick ``n`` the controller computes the loop error from the newest
time stamp ``s_j`` of input frame ``j``. ``t_n`` is the core time in cycle -1
of the frame, the cycle of ``frame_start``, and the stamp age ``t_n - s_j``
is taken on its bits 31:0. The stamp registers clear with the core reset,
so until the first frame is stamped after it, ``j`` is 0 and ``s_j`` is 0,
the core time at which the reset ends.

.. code-block:: text

   dt_out = min((min(t_n - s_j, 65535) * FRAME_STEP) >> 8, 2^28 - 1)   unsigned 4.24
   dt_in  = (dt_out * incr) >> 40                                  unsigned 7.24
   P      = j + dt_in                                              16.24
   e      = saturate_8.24(P - TARGET_DELAY - R)                     R truncated to 16.24

``P`` is where the writer stands at the tick, in input frames. ``e`` is
positive when the read position lags the target. The differences of the
16-bit frame indices are taken modulo 2^16 and read as signed.

The loop filter is a second-order loop on the increment:

.. code-block:: text

   target = I + ((e <<< 16) >>> KP)
   step   = clamp(target - incr, -SLEW, +SLEW)
   incr   = clamp(incr + step, RATIO_MIN, RATIO_MAX)
   I      = clamp(I + ((e <<< 16) >>> KI), RATIO_MIN, RATIO_MAX)   only if step = target - incr
   I      = incr                                                   instead, in a frame that re-centres

with ``RATIO_MIN = 0.229`` and ``RATIO_MAX = 4.36`` as 3.40 constants
(0x3A9FBE76C9 and 0x45C28F5C28F). The shifted errors are saturated to 45
bits. The integrator holds in every frame in which the slew limit cuts the
step, because adding the error there winds it up, and the loop would then
overshoot further in each half cycle. A re-centring clears the error and
with it the proportional term, so the frame that re-centres hands that
term's share of the increment to the integrator. Without this, the
increment would fall back towards the integrator after each re-centring in
LOCKING, and a start-up increment more than about 2^(1 - KP) off would
never be taken out.

From a step of one input frame in either direction, at ratios of 0.23 to
4.35, the loop recovers for ``KP`` from 2 to 8, ``KI`` from ``KP + 2`` to 20
and ``LOOP_SLEW`` from 2^(26 - KP) to 2^31: the error never grows past the
step, the swing to the other side is at most 0.96 frame, and ``|e|`` stays
below ``LOCK_TOL`` within 16,200 frames. At the reset values (``KP`` 6,
``KI`` 14, ``LOOP_SLEW`` 2^24) the swing to the other side is 0.41 frame,
and ``|e|`` stays below ``LOCK_TOL`` from frame 1,386. Other settings are
not supported.

From every start-up increment up to 9.4% off in either direction (see Input
capture), at the same ratios and settings, the loop locks in LOCKING. It
takes at most a little longer than the slew limit needs to move the
increment that far: at the reset values up to about 7,410 frames at a ratio
of 1 and 27,800 frames at 4.35, and over the range up to about 1,710,000
frames (``KP`` 8, ``LOOP_SLEW`` 2^18, ratio 4.35, a start 9.4% low). The
lock can come as the error crosses zero while the increment is still up to
about 2^-8 off, and ``|e|`` then swings before it settles. At the reset
values the swing is up to about 0.8 frame. With ``LOOP_SLEW`` of 2^22 or
less the slew limit alone takes out the rest of the increment, so the swing
comes close to 2^23 / ``LOOP_SLEW`` frames at every ``KP`` and ``KI``. It is
up to about 2.1 frames with ``LOOP_SLEW`` of 2^22 or more, reached at 2^22,
and up to about 33 frames at 2^18. A ``TARGET_DELAY`` smaller than that
swing can lose the window after a start. ``scripts/loop_step.py`` runs the
filter bit for bit over the range, for the step and for the start. The
bounds above are the maxima of ``scripts/loop_start_sweep.c``, rounded up,
which runs the start in the same way over finely stepped start-up
increments.

The error is computed in every frame, but the filter runs
only in LOCKING, FILL and PLAY with ``CTRL.enable`` set. At the stream start
the integrator is set to the start-up increment. ``KP``, ``KI`` and ``SLEW`` come from
``LOOP_GAIN`` and ``LOOP_SLEW``. With ``CTRL.manual`` set, ``target`` is the
``RATIO`` register and the integrator follows the increment.

When the stream starts, the increment is set from the measured input period:

.. code-block:: text

   incr = clamp(2^76 / (FRAME_STEP * T16), RATIO_MIN, RATIO_MAX)

This is the only step of the increment, and it is made while the output is
muted. In every other frame the increment moves by at most ``SLEW``. The
re-centring that goes with it computes ``P`` with the new increment.

Whether a frame starts the stream is decided once, at step 72 of its
sequence (cycle 71 of the frame), where the multiplier takes the increment
for ``dt_in``. The start is taken when the state is STOPPED, ``T16`` is
valid, the block is not idle, ``CTRL.enable`` is set and 17 frames have
been stamped at that step. A frame that starts forms ``P`` and ``e`` with
the start-up increment and goes to LOCKING at its update, even when
``CTRL.enable`` has been cleared since. A frame that does not start forms
them with its own increment and stays in STOPPED, even when the start
becomes due later in the frame.

Lock: the loop is locked after 16 consecutive frames with ``|e|`` below
``LOCK_TOL`` (1/16 input frame, 0x00100000 in 8.24).

Stream states
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Output
     - Leaves when
   * - STOPPED
     - muted
     - 17 input frames have been stamped since entry
       (``frame_index - first_frame >= 16``), one more for each capture
       error, and the frame decides to start: set the increment from
       ``T16``, re-centre, go to LOCKING
   * - LOCKING
     - muted
     - ``|e| >= 2`` frames: re-centre and stay; locked: go to FILL
   * - FILL
     - muted
     - ``rd_ptr - 63 >= first_frame``: go to PLAY
   * - PLAY
     - played
     - the window becomes invalid: go to STOPPED
   * - IDLE
     - muted, no MAC pass
     - an input sample is pending: go to STOPPED

The controller judges each frame in one update between its tick and cycle
110. The update forms the loop error and runs the filter, sets the state
from the frame's start decision (see Ratio loop), the idle count,
``CTRL.enable`` and the window check, and sets the next phase correction
with ``PHASE_SLEW``. The state
from before the update decides whether the filter runs, so the filter also
runs in a frame that leaves LOCKING, FILL or PLAY. ``CTRL.enable`` low at
the update takes LOCKING, FILL and PLAY to STOPPED without setting
``window_lost``, even in a frame whose window is invalid. The update reads
each register field that it uses in cycles of its own within that span, so
the fields of one register, such as KP and KI of ``LOOP_GAIN`` or enable and
manual of ``CTRL``, are read in different cycles. ``CTRL.enable`` is read
for the start at step 72 alone, and for a stop at the update. The presentation time
takes ``NS_PER_CYCLE`` and ``LATENCY_NS`` whole in cycle -1. A register
written, or a sample popped, between the tick and cycle 110 can therefore
count for that frame or only from the next, and a field that is read in
more than one cycle can count at one read and not at another.

``first_frame`` is the index of the first input frame stamped after the
state enters STOPPED. The update that enters STOPPED sets it to
``wr_frame``, or to ``wr_frame + 1`` when the frame in progress has already
been stamped, so the frame whose channel 0 wakes the block from IDLE does
not count. ``frame_index`` is the frame of the newest stamp. A capture error
drops a frame that has been stamped, and the next frame that capture takes
is stamped with the same index, so it adds nothing to the count. Both
``frame_index - first_frame`` and ``rd_ptr - 63 - first_frame`` are 16-bit
differences read as signed, so ``first_frame`` is kept in range: every
update, in any state, that finds ``frame_index - first_frame`` at 512 or
more sets ``first_frame`` to ``frame_index - 512``. Once ``first_frame`` is
256 frames old, the start count is past 16 and the window of any valid read
position lies wholly after it, so the move changes no decision, and both
checks read as they would with indices that never wrap. Every entry to
STOPPED, from a stop, a lost window, a lost period or a wake from IDLE,
therefore needs 17 new stamped frames however long or short the stay, and
no state waits for an index to wrap.

Re-centring sets ``R = P - TARGET_DELAY``, with ``P`` computed from the
increment that the frame ends with. The window of a frame at
read position ``R`` covers input frames ``rd_ptr - 63`` to ``rd_ptr``. It is
invalid when ``rd_ptr`` is newer than the newest complete frame, or when
``wr_frame - rd_ptr >= 193``, which would let the writer overwrite the oldest
tap. The window is checked for every frame as soon as its read position is
set, and a frame whose own window is invalid is muted. An invalid window in
LOCKING, FILL or PLAY also sets the sticky bit ``window_lost`` and returns the
state to STOPPED, so the output plays again only through the whole start
sequence with its re-centring, however short the gap was. In the same states,
losing the input period measurement (a flush of the input FIFO by either
reset, or a gap between stamps) mutes the next frame and returns the state to
STOPPED. Other state changes take effect at the next tick.

From any state the block goes to IDLE after ``IDLE_FRAMES`` consecutive frame
ticks with no sample popped from the FIFO. ``IDLE_FRAMES`` must be larger
than the output rate divided by the input rate, rounded up (6 or more at
192 kHz out and 44.1 kHz in), so that the pause of nearly an input frame
period between two input frames never reaches it, even with a frame that a
phase correction shortens. Smaller values, 0 included, can let the block go
idle between input frames and are not supported. With ``CTRL.enable`` low
the state is STOPPED from the next update and the loop holds its increment,
unless the block is idle (IDLE takes priority). A start decided in the
frame before the clear still goes to LOCKING, and the state returns to
STOPPED one update later.

Example: input and output at 48 kHz, ``TARGET_DELAY`` of 96. The stream starts
after reset, 17 input frames later the increment is set near 1.0 and the read
position is re-centred 96 frames behind the writer. About 16 frames later the
loop is locked, and the output plays once ``rd_ptr - 63`` reaches the first
frame, about 160 input frames after the first sample. After a stay in
STOPPED of more than ``TARGET_DELAY + 63`` stamped frames, the first read
window after the re-centring already lies in frames stamped since the
entry. The stream then starts at the next update and plays as soon as the
loop has locked, about 16 output frames after ``CTRL.enable`` is set.

Phase loop and presentation time
--------------------------------

``ref_pulse`` is sampled on clk_core. At its rising edge the controller
captures the core time, ``ref_timecode`` and ``ref_ptp_time``, and the phase
error of the frame timer as a signed 32-bit value. A pulse edge in cycle
``P`` measures ``REF_PHASE`` minus the phase of cycle ``P``, so an edge that
finds the timer aligned to a ``REF_PHASE`` of 0 falls in a tick, and
``out_wck_strobe`` comes three cycles after it. With
``CTRL.ref_align`` set, the error is removed at the ticks that follow: at each
tick the frame timer's phase is moved by the remaining error, clamped to
``PHASE_SLEW``. In STOPPED, LOCKING and IDLE the whole error is applied at the
next tick, up to the limit below. At the tick that applies a correction the
frame timer's phase after the add is at most 2^30, so a correction never
makes a frame shorter than three quarters of a frame period (294 cycles at
192 kHz, 1,173 at 48 kHz). That holds a whole frame at ``LANES`` = 8 (143
cycles) and at ``LANES`` = 4 (267 cycles). The part of a correction above
the limit is dropped, and the next pulse edge measures it again. A negative
correction that takes the phase below zero delays the next tick by the
borrow instead of firing one at once. While ``CTRL.ref_align`` is 0 the
remaining error and the correction are held at zero by an asynchronous
clear, so an error measured before the bit
was cleared never reaches the timer. In scan test the clear is the core
reset alone.

The presentation time of frame ``n`` is

.. code-block:: text

   out_time = ref_ptp + (((t_n - ref_core_time) * NS_PER_CYCLE) >> 24) + LATENCY_NS

where ``NS_PER_CYCLE`` is unsigned 8.24 (13.333 ns is 0x0D555555) and
``ref_ptp`` and ``ref_core_time`` are those of the last reference pulse (zero
before the first). Both are read in the ``frame_start`` cycle, together with
t_n, so a pulse later in the frame's sequence counts from the next frame on.
It is the same for the 16 beats of a frame.

Core time, its capture at the pulse edge and the difference ``t_n -
ref_core_time`` are 56 bits wide, so the difference wraps only after 2^56
cycles (30.4 years at 75 MHz), beyond 15 years of continuous duty. The
difference is the shared multiplier's 56-bit operand, with ``NS_PER_CYCLE``
as the 32-bit multiplier, so step 0 still takes 16 steps of two bits, and
the 64 bits of the product above bit 23 go to the time sum.
``REF_CORE_TIME`` shows bits 31:0 of the captured core time, and the input
stamps stay 32 bits wide.

Output stage
------------

Every tick produces one output frame of 16 beats, channel 0 first, with
``out_last`` on channel 15. The channel number of a beat is counted from
the channel 0 beat of its own frame, so a frame cut short (possible only
with a ``FRAME_STEP`` beyond 192 kHz) never shifts the numbering of the
frames after it. A beat is held stable while ``out_valid`` is high
and ``out_ready`` is low. Muted and idle frames carry zero data and no dither.

The output buffer holds one frame. When the first result of a new frame is
ready (cycle 70) and beats of the previous frame are still waiting, the new
frame is dropped whole: none of its beats is sent, the held beats stay stable,
the read position, loops and times advance as usual, and the sticky bit
``frame_dropped`` is set. A beat on the port that is transferred at the end of
cycle 70 does not count. A frame is never cut or mixed with another.

Idle and clock gating
---------------------

The clk_core logic is split among root clock gates at the clock entry. Each
gate opens for its wake events and stays open while its unit is busy. Two
more root gates serve clk_cfg and clk_ain, so that in idle only the frame
timer, the synchronizers and the gate enables see a clock.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Units behind it
     - Opens for
   * - control
     - clk_core
     - controller loops and time computation, idle detector, status registers
     - frame tick, registered reference pulse, first pending sample after a
       tick, busy, core reset
   * - reference
     - clk_core
     - reference captures and phase error
     - ``ref_pulse`` rising, core reset
   * - input
     - clk_core
     - FIFO read side, stamps, write queues
     - FIFO not empty, queue not empty, core reset
   * - array
     - clk_core
     - sequencer, MAC lanes, history SRAM clocks
     - frame tick when not idle, pass running, queue not empty
   * - coefficient
     - clk_core
     - coefficient banks, interpolator
     - pass running, window access pending
   * - output
     - clk_core
     - dither source, output buffer, output beats
     - frame tick, beats pending
   * - configuration activity
     - divided clk_cfg
     - AXI slave, register file
     - AXI valid offered, access or response in progress, window access
       pending, STICKY toggle changed, either reset settling
   * - audio input
     - clk_ain
     - sample register, FIFO storage, write pointer, read pointer
       synchronizer
     - ``ain_valid``, sample held, FIFO not seen empty, write side clear

Every root gate enable is decoded from registers, with two exceptions that are
wakes on a local input change. The reference gate opens on the rising edge of
``ref_pulse`` in the same cycle, so the captures take ``ref_timecode`` and
``ref_ptp_time`` exactly at the edge, and the sender need not hold them
afterwards. The audio input gate opens on ``ain_valid`` for the edge that
takes the sample. Both terms come through the input budgets (5.3 ns and
18 ns), well inside their periods.

The audio input gate stays open until the write side sees the FIFO empty
through its read pointer synchronizer. When it closes, the synchronized read
pointer equals the write pointer, and the read side can only move its pointer
by a flush, which also clears the write side and reopens the gate. A stopped
write side therefore always holds the true read pointer, and ``full`` is the
same as with a free clock. The idle detector sits behind the control gate,
which opens for the first pending sample after each tick. It needs no other
edges, because its count only moves at ticks.

Always clocked are the low four bits of the core time, the frame timer's
tick, ``frame_check`` and ``frame_start`` registers, the reference pulse edge,
the clock divider, the clk_core synchronizers of the input FIFO and of the
resets, and on clk_ain the reset and flush synchronizers, 35 flops in all.
Bits 31:4 of the core time sit behind a local gate that opens when the low
bits are about to carry, so they see one edge in 16. Bits 55:32 have a gate
of their own that opens only for the carry out of bit 31, once in 2^32
cycles, and this gate stands with the always-on registers beside the root
gates (see Clock structure). The frame timer's held phase has a gate of its
own, which opens at the same edge, when
``FRAME_STEP`` changes and for the blocks that run on every cycle. The two-stage delay of the core reset in front of the FIFO flush
is not a crossing, and it runs on the input gate, which the core reset opens
and the flush holds open. The two configuration reset synchronizers run on
the divided clock ahead of the activity gate.

Five more local gates sit behind the control gate, because the control gate
stays open for the whole frame sequence while most of its registers load in
a few cycles of it. Each opens in every cycle in which one of its registers
loads, so its registers see the same loads as on the control gate. The
sequence counts its steps from the ``frame_start`` cycle, which is step 0
(cycle -1 of the frame), so the frame time loads at step 64 in cycle 63. The
registers behind the presentation gate have no reset, and each loads before
it is used in every frame. Every gate above a register with a synchronous
core reset opens for that reset, the control gate included.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Opens for
   * - loop
     - ratio loop and divider
     - loop start, loop or divider busy, divider start, start load, core reset
   * - correction
     - phase correction, remaining error, ``ref_seen``
     - registered reference event, tick, loop update, core reset
   * - presentation
     - presentation time sum, frame time, stamp age, frame index
     - sequence steps 0, 17, 18 and 64 (capture, time sum, time carry,
       frame time), while the sequence runs
   * - position
     - read position, frame position, frame count
     - tick, ``frame_check``, recentre, core synchronous reset
   * - multiplier
     - the shared multiplier's operand and product (156 flops, no reset)
     - the multiplier's load and step cycles

In idle the core time still changes on every clock, so no logic outside the
frame timer may take it directly. A small isolation unit beside the timer,
which synthesis keeps as a unit of its own, hands the core time on to three
takers and holds each copy at zero otherwise: to the t_n subtractors in the
``frame_start`` cycle, to the stamp and period subtractors of the input
capture while the FIFO offers a sample, and to the reference captures while
``ref_pulse`` is high, which covers the cycle of its rising edge. Each taker
loads the core time only in those cycles, so the copies change nothing that a
register sees. The reference copy follows ``ref_pulse`` and not its edge term,
because that term also opens the reference gate within the 5.3 ns input
budget. In release 1.1's build, with the 32 selections of a 32-bit core
time on it, that path kept 0.012 ns of slack at ss. The reference copy now
takes 56 bits, and the slack of that path was not read on 2.3. Without the
unit, synthesis merged the selection into the takers' arithmetic, and the low
count's nets with their buffers ran to about 30 gates each over the controller
and drew about 0.09 mW in idle (release 1.0). The timer phase is never formed
in the frame timer, because the product of the block offset and ``FRAME_STEP``
would follow the core time. The pulse edge captures the held phase, the held
step, the low four bits of the core time, the every-cycle flag and
``REF_PHASE``, and the phase and its error are formed from these captures.

At least 85% of the flops must be behind a clock gate. Synthesis infers no
gates of its own, so registers that load on events keep their enable
multiplexers behind the root and local gates. Behind the output gate, the
output buffer and the dither generator have a local gate each, opened by a
stored beat (``out_ready`` is in that enable) and by the fill of the lane
values. Two more take the output register and the frame's presentation time:
the beat gate opens when a beat loads into the output register, and the
output time gate when a frame is taken at its first beat. The output gate
opens in every frame, idle frames included, for the slot walk that places
the 16 zero beats of an idle frame on the same cycles as in a run frame, and
behind it only the slot count, the buffer count, the handshake flags, the
take flag, ``out_wck_strobe`` and the frame-dropped event toggle see every
edge. In idle the SRAMs are deselected and their clocks stop. All 22
gates are sky130_fd_sc_hd__sdlclkp_4 cells, ten of them root gates and
twelve local ones.

.. list-table:: Clock gating of the release build of 2.3 (``make check-gating`` on the routed netlist)
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Flops behind a clock gate
     - 6,146 of 6,181 (99.4%)
     - at least 85%
   * - Always clocked on clk_core
     - 28: clock divider and reset synchronizers 7, frame timer 7,
       reference pulse edge 2, write pointer, release and overflow
       synchronizers of the input FIFO 12
     -
   * - Always clocked on clk_ain
     - 7: reset synchronizer 2, FIFO release synchronizers 5
     -
   * - Idle standard-cell power
     - 15.2% of full load (see Power), over the limit
     - at most 15%

Resets
------

There are three resets, ``rst_core_n``, ``rst_ain_n`` and ``rst_cfg_n``. Each
is asserted asynchronously and released through its own two-stage synchronizer
on its domain's clock. A reset must be held for at least 8 clk_ain cycles with
all clocks running. At power-up all three are asserted together.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Controller, input capture core side, MAC array, output stage and
       coefficient path are reset. ``out_valid`` is low. The input FIFO is
       flushed as one unit. The AXI slave's ready flops clear as the reset
       falls, so no handshake completes during it, and a window access that
       it took before the fall and that is not yet acknowledged completes
       with SLVERR. The register file keeps its values. clk_cfg keeps
       running. SRAM contents are kept, but the history counts as empty.
       The stamp registers clear, so until the first input frame is
       stamped the loop error is formed from a stamp of frame 0 at core
       time 0.
   * - ``rst_ain_n``
     - The clk_ain side of input capture is reset and the FIFO is flushed as
       one unit. Samples that arrive during the reset are dropped, and capture
       restarts at the next channel 0. The core side sees the input stop, so
       the output mutes and restarts through the start sequence.
   * - ``rst_cfg_n``
     - The AXI slave and the register file return to their reset values, so
       the controller sees ``CTRL.enable`` low and stops. No transfer is
       accepted during the reset.

No port accepts a transfer while the logic behind it is in reset.

The FIFO resets as one unit without any asynchronous clear of a register that
the other domain reads. Each side blocks the crossing first and clears its
pointers afterwards:

* On clk_core, a two-stage synchronizer of ``rst_ain_n`` blocks pops and holds
  the read side clear.
* On clk_ain, a two-stage synchronizer of ``rst_core_n`` blocks pushes and
  holds the write side clear.
* The write pointer is cleared by a three-stage synchronizer of ``rst_ain_n``
  on clk_ain, at least two clk_ain periods (81 ns) after the assertion, so the
  core side has blocked (at most three clk_core periods, 40 ns) before the
  changed pointer reaches it. The read pointer is cleared at the fifth
  clk_core edge after the core reset is asserted (two stages behind the
  synchronous core reset), at least one clk_ain period after the clk_ain side
  has blocked.
* Each side leaves the flush only when both resets have ended.

Registers that the other synchronous domain reads (core status read by the AXI
slave, register file fields read by the core) change only at clock edges: their
reset is applied synchronously, so an asynchronous reset of one domain never
changes the other domain's inputs between edges. Release 1.3 brings the lock
count behind ``STATUS.locked`` under this rule, which release 1.2 cleared
asynchronously. The reverse holds for the slave's two ready flops alone: they
take the core reset asynchronously, combined with the configuration reset,
because the synchronous copy ``core_sreset_n`` arrives two clk_core edges
after the fall, too late for the first edge of the reset. They drive the
ready ports and the register file's access enables, so a fall within their
recovery time before a clk_cfg edge leaves the handshake at that edge
undefined, as *Fulda-ASRC interface* (Resets) says.

A configuration bit also drives an asynchronous clear:
``CTRL.ref_align`` clears the phase loop's 64 flops of ``remaining`` and
``correction`` through ``align_reset_n = core_reset_n && (ref_align ||
test_mode)``. The bit changes only at a clk_cfg edge, which is also a
clk_core edge, so its release is timed as recovery and removal against the
correction gate's clock. Synthesis warns that the AND may glitch, and the
equivalence proof runs with its glitch checks off. A pulse on the
clear needs the core reset and the bit to change in the same cycle, and the
flops end cleared either way.

Configuration
-------------

The AXI4-Lite slave has 13-bit byte addresses and 32-bit data, without prot.
Registers occupy the lower 4 KB and the coefficient window the upper 4 KB. The
slave serves one access at a time. When a write (address and data) and a read
are both valid in the same cycle, the write is served first. Writes honour
``cfg_wstrb`` for registers and for the window. Register writes take effect at
the clk_cfg edge that completes them, and the core sees the new value one
clk_core cycle later. Unmapped register addresses read zero and ignore writes,
with an OKAY response.

A window access waits for a free cycle of its bank. A write during a pass
changes the coefficients for the reads that follow it, so a frame can use some
old and some new words. Software loads coefficients while the output is muted.

Unit boundaries
---------------

The top module ``asrc`` names every signal between the units. The clk_core
units pass them as follows; cycle numbers are those of the frame schedule.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Behaviour
   * - ``frame_start``
     - controller to MAC array and output stage
     - one-cycle pulse in cycle -1 of every frame, with ``frame_run``,
       ``frame_mute``, ``frame_rd_ptr``, ``frame_phase`` and
       ``frame_fraction``, which hold until the next pulse; ``frame_run`` is
       low in idle
   * - ``frame_time``
     - controller to output stage
     - presentation time of the frame, valid from cycle 64 of its frame to
       cycle 63 of the next
   * - ``coef_read``, ``coef_address_*``
     - MAC array to coefficient store
     - both banks' addresses on the pins in cycles 0, 2, 4 and so on to
       126; port 0 is free for the window in every other cycle
   * - ``coef_data_*``, ``hist_data``
     - memories to MAC array
     - the SRAMs' ``dout0`` pins, captured with no logic in front
   * - ``hist_read``, ``hist_address``
     - MAC array to history store
     - one read enable and address per SRAM, in cycles 3 to 130
   * - ``dither``, ``dither_take``
     - output stage to MAC array
     - eight dither values, zero when ``CTRL.dither`` is low; the lanes take
       them in the cycle of ``dither_take`` (cycles 6 and 70), and the next
       eight are there before the next take
   * - ``result_valid``, ``result_channel``, ``result_data``
     - MAC array to output stage
     - one result per cycle, cycles 70 to 77 and 134 to 141, in channel order
   * - ``hist_push``
     - input capture to history store
     - one-cycle pulse with SRAM, address, sample and a flag for channel 15
   * - ``complete_frame``
     - history store to controller
     - index of the newest complete input frame, 0xFFFF after reset,
       advanced when a channel-15 sample is written
   * - ``wr_frame``, ``stamp_*``, ``input_period*``
     - input capture to controller
     - registers; ``stamp_valid`` and ``input_period_valid`` rise once the
       first stamp and the first ``T16`` are taken after a reset or flush
   * - ``input_pending``
     - input capture to controller and gates
     - the FIFO holds a sample, from the free-running clk_core side
   * - ``window_*``
     - configuration and coefficient store
     - a toggle handshake: the slave inverts ``window_request`` with the
       access fields held, and the store inverts ``window_acknowledge`` when
       the access is done, with the read data held
   * - ``events``
     - units to configuration
     - each sticky event inverts its toggle, which holds while its clock is
       stopped; the slave sets the STICKY bit when a toggle differs from its
       copy
   * - ``clock_enable``, ``busy``
     - units to root gates
     - each gate is open in a cycle where its unit has a wake event or work
       in progress; every enable is decoded from registers, except the
       pulse edge in ``reference_enable`` and ``ain_valid`` in
       ``ain_clock_enable``
   * - ``reference_enable``
     - controller to the reference gate
     - ``ref_pulse`` rising or core reset, from the free-running clk_core side
   * - ``ain_clock_enable``, ``gclk_ain``
     - input capture to the audio input gate and back
     - the gated clk_ain for the sample register and the FIFO write side;
       the flush synchronizers stay on the free clk_ain

Floorplan
---------

The core is a 1.5:1 rectangle whose area puts the standard cells after
synthesis with scan flops, plus the macros, at 45% of it. The ten SRAMs cover
10 x 683.1 x 416.54 um = 2.845 mm2. At RTL freeze the synthesized netlist
(28,217 cells) takes 0.362 mm2 with every flop counted at its scan twin's
area, so the core is (2.845 + 0.362) / 0.45 = 7.12 mm2, which is 3,269.68 x
2,178.72 um. The die adds about 10 um on each side for the pins and comes to
3,289.92 x 2,200.48 um (``scripts/floorplan_size.py``). The die is fixed from
RTL freeze on.

.. code-block:: text

        north: ref_*, clk_core, rst_core_n
   +-------+--------+--------+--------+--------+
   |       |  H0    |  H1    |  H2    |  H3    |   R0, pins face south
   | ctrl  +--------+--------+--------+--------+
   |       | lane0    lane1    lane2    lane3   |
   | input |  C0 (R0)                           | out    east: out_*
   | cap-  |  interpolator, sequencer           | stage
   | ture  |  C1 (MX)                           |
   | cfg   | lane4    lane5    lane6    lane7   |
   |       +--------+--------+--------+--------+
   |       |  H4    |  H5    |  H6    |  H7    |   MX, pins face north
   +-------+--------+--------+--------+--------+
 west: ain_*            south: cfg_*, scan

The history SRAMs form a north row and a south row, inset 15 um from the core
edges so that port 1 can be tied off, with their port-0 edges facing the
central channel and 40 um between neighbours. Aligned to the east edge, the
rows leave a west column about 400 um wide, which holds the controller, input
capture and configuration. The two coefficient banks stand unrotated at the
west end of the channel, C0 above C1, port-0 edges facing each other across
the interpolator. Each lane is guided to the mouth of its SRAM. The flops that
take an SRAM's ``dout0`` stand in strips 50 um wide and 30 um deep along its
pin edge, which keeps each flop within about 60 um of its pin, since those
pins drive at most 27.6 fF. The output stage sits at the east end of the
channel. ``flow/macros.tcl`` finds the macros and the members of each guide
by name and places them from these rules.

.. list-table:: Floorplan of the release build of 2.3 (um, from the routed DEF)
   :header-rows: 1

   * - Item
     - Place or size
     - Margin
   * - die and core
     - die 3,289.92 x 2,200.48, core 3,269.68 x 2,178.72 from (10.12, 10.88)
     - 10.1 to 10.9 for the pins
   * - north history row, H0 to H3 (R0)
     - y 1,758.11 to 2,174.65
     - 14.95 below the core's top edge
   * - south history row, H4 to H7 (MX)
     - y 26.21 to 442.75
     - 15.33 above the core's bottom edge
   * - row columns
     - x 412.16, 1,135.28, 1,858.40 and 2,581.52
     - 40.02 between neighbours, 15.18 inside the core's east edge
   * - west column
     - x 10.12 to 412.16
     - 402.04 wide
   * - channel
     - y 442.75 to 1,758.11
     - 1,315.36 high
   * - coefficient banks, x 412.16
     - C1 (MX) y 585.11 to 1,001.65, C0 (R0) y 1,199.21 to 1,615.75
     - 197.56 slot between them, 142.36 lane bands above C0 and below C1
   * - lane guides
     - lanes 0 and 4 703 x 112, the others 703 or 723 x 230, each less
       the 24 um box of its island
     -
   * - output stage guide
     - 400 x 500 at the east end of the channel
     -
   * - root clock gates
     - eight boxes of 24 x 2.72, each one row of the flipped orientation, in
       two rows of four, 50 apart, centred at (1,838.4, 1,100.2)
     -
   * - trunk repeater
     - a clkbuf_16 at (1,841.8, 1,103.0)
     - 5.9 from the mean of the eight root gates' centres, (1,836.6, 1,100.2)
   * - frame timer box
     - 100 x 100 with its north-east corner at (1,768.4, 1,040.4), 346 cells,
       45 of them taking the low count
     - north-east corner 70 west and 60 south of the root gates' centre
   * - always-on registers and gates beside the root gates
     - 22, the gate of core time's bits 55:32 among them, in four columns
       16 apart from 60 west and 40 south of the root gates' centre; their
       clkbuf_16 at (1,824.8, 1,054.0)
     -
   * - utilization
     - 44.6% at the floorplan, 47.9% routed with the macros and tap cells
       (500,540 um2 in 44,912 other cells)
     -

The capture strips keep the SRAM read pins well inside their load limit. In
the sign-off of the release build of 2.3 the largest load on an SRAM output
is 17.79 fF (``dout0[29]`` of the odd bank at ss) against the pins' 27.56
fF. Those read nets are left alone by every repair, because buffers that
repair put on two of them could not stand in the strips, were legalized 150
to 300 um away, and left the pins driving 37 to 41 fF (route-23 and
route-24).

Thirteen spare-cell islands stand beside the logic that a later change is
most likely to touch (see Spare cells). Each is an exclusive region about
24 um square for a lane or the interpolator and 44 um for a control unit
(release build of 2.3), at least 40 um from
every SRAM, so none lies in a halo or a read capture strip. The islands of
the lanes and of the interpolator stand inside the guides of their own
logic, and the output island stands just west of its guide (see Islands).

The frame timer has a box of its own beside the root gates. Its low count,
tick and three clock gates run in idle, and left to the placer it stood
500 um west of the gates, where its clock branch and the wires of its low
count drew power in every idle cycle. The box takes the timer's own cells
with the core-time isolation unit, and the cells that take the low count
(45 in the release build of 2.3), at half density. The gate of core
time's bits 55:32 is gathered with the always-on registers instead (see
Clock structure).

Every signal pin stands where it stood in release 1.0, since the chip routes
to that abstract. ``flow/pins.tcl`` places each pin with its layer and shape
from a table written from release 1.0's LEF (``flow/pins_release_1_0.tsv``, by
``scripts/pin_table.py``), and stops the flow when a port is missing from the
table or the table names a pin that the design lacks. The hand-off check
compares the new abstract's pins with the same table. ``clk_core`` comes in on
met4 at the north edge over the gap between H1 and H2 (x = 1,838.4 um), and
``clk_cfg_out`` leaves at the same x on the south edge. ``clk_ain`` enters on
met3 at the west edge at y = 1,405.22 um, next to the audio inputs. Both clock
input pins are 0.6 um wide, as wide as the clock rule's wires. The reference
inputs and ``rst_core_n`` stand on the north edge over the west column (10 to
402 um), where the controller takes them, since the history SRAMs cover the
rest of that edge. The scan ports and ``test_mode`` take the south edge from
20 to 200 um and the configuration ports from 220 um eastwards. The output
frames leave on the east edge and the audio inputs enter on the west edge.

Clock structure
---------------

``clk_core`` enters at the north edge straight above the root gates. A
clkbuf_16 40 um inside the edge drives the trunk, about 1 mm of the root
rule's met4 down the clock corridor (a 10 um strip that the power grid keeps
free of met4 straps), to a second clkbuf_16, the repeater, beside the
eight clk_core root gates in the middle of the channel. The repeater
drives the short branches to the gates and to the ungated buffer. With the
entry buffer driving all of it, 0.27 pF, the gates' clock pins saw 0.49 ns
edges at ss (route-31), and a repeater halfway down the trunk still left
0.42 ns (route-32). At the gates the repeater's branches are short enough
for the grade's 0.40 ns. Both buffers and both trunk nets are dont_touch,
because clock net repair had put a second clkbuf_16 beside the entry buffer
(route-21). ``flow/clock_entry.tcl`` builds all of this before the tree.

The 31 clk_core sinks that no root gate serves hang on one clkbuf_16 beside
the gates, with no tree of their own (the tree builder had given them an
inv_16 root and two levels of leaves, which drew 0.16 mW in idle in
route-22). That buffer drives the input FIFO's synchronizers and the clk_cfg
divider's toggle directly. The toggle stands between the two root gates
that it enables, and the other always-on registers stand in rows next to
the buffer. The frame timer's seven ungated registers and the gates of its
held phase and of core time's bits 31:4 stand in the timer's box (see
Floorplan). The gate of bits 55:32 stands with the other always-on
registers, since its clock pin is on the ungated net. Left in the timer's
box, it stretched that net and gave 13 register clock pins edges of up to
159 ps at tt (layout lay1 of 2.2). The port-skew step holds
the timer's registers and gates, the reset synchronizers and the reference
pulse edge to the mean clock arrival, since the timer's core time is
captured by port registers on reference pulses. Behind so short a path
these arrive early, so the step puts the registers behind a clkbuf_16 with
delay cells in front of it, and the gates of the held phase and of bits
31:4 behind a clkbuf_4 of their own.

The forwarded ``clk_cfg_out`` leaves its own gate through a clkbuf_16
halfway and a clkbuf_8 at the pin. ``clk_ain`` enters at the west edge and
gets a clkbuf_16 40 um inside it, and its root gate sits with its own
registers. A clock net with ten sinks or fewer gets one clkbuf_16 halfway
to its sinks in place of a tree. This holds for the clk_ain net to its gate
and ungated synchronizers, and for the divided clock to the configuration
activity gate and the two configuration reset synchronizers. The registers
beside such a gate hang on a clkbuf_8 of their own, so that the root net
reaches the gate alone, and the flow moves any of them that stands more
than 100 um from its gate to the gate. One clk_ain synchronizer stage had
been left 660 um away with a 282 ps edge (route-24).

Each gate drives a tree of its own. The tree builder makes them with
clkinv_8 and clkinv_16 at the leaves, which give 0.17 ns leaf edges at the
slow corner where its own choice left 0.38 ns, with buffers every 300 um and
clusters of up to 12 sinks within 60 um. Inside the trees it may use only
clkbuf_8, clkbuf_16, clkinv_8 and clkinv_16, each loaded to at most a fifth
of its capacitance limit. Given the whole library, it had put buf_2, inv_1
and inv_2 on nets of 200 to 430 um in the MAC array's tree, with edges of up
to 0.66 ns at ss (route-31). The tree builder places a tree's first buffer
at the centre of its sinks, and a gate, at most an sdlclkp_4, then drove up
to 240 um of wire to it (0.36 ns at ss in route-35). So the flow moves every
first buffer that stands farther than 60 um from its gate onto the line
between them, 60 um from the gate. The release build of 2.3 moved six. The
360 held output words get a tree from the flow instead, since the tree
builder gave them 1.65 ns of tree in a 250 um region. In the release build
of 2.3 their tree has 33 clkbuf_8 leaves behind six clkbuf_16 middle buffers
and one clkbuf_16 trunk buffer. Middle buffers are needed because the
trunk buffer alone drove the leaves with 0.51 ns edges (route-31).

The tree builder sizes its cells on its own estimate of the wires. After
global routing, ``flow/global_route_repair.tcl`` therefore gives every tree
cell whose output edge is over 0.30 ns at ss on global-route parasitics
(``CLOCK_TREE_EDGE``, about 0.36 ns in the sign-off's extraction) the _16
cell of its kind. In the release build of 2.3 it strengthened seven cells,
four on the array tree, two on the reference tree and one on the output
tree, with edges of 0.304 to 0.419 ns.

Behind global routing, ``flow/port_skew.tcl`` draws every register on a
port path of clk_core, and then of clk_ain, towards the mean clock arrival
of its clock. A late group of registers on one leaf net climbs to an earlier
net of its tree behind a clkbuf_8 of its own, placed at the centre of the
registers. Placed halfway to the tree (route-21), such a buffer left 315 um
of wire to a scan-chain end, which came out 0.545 ns late with a 152 ps
edge. The net that taps climb to takes the strongest driver of its kind,
because it now drives their wires too. Three single taps on a clkbuf_8 net
of the MAC array's tree left 0.466 ns edges at ss (rel23-1). Where more
than six taps climb to one net, they also share hubs, one clkbuf_16 for
every six. Eighteen taps on one clkbuf_8 net had left 0.60 ns edges on 773
um of wire (route-34). An early group gets a buffer of its own, a clkbuf_4
or, for more than six registers or a spread of more than 100 um (half
perimeter), a clkbuf_16. Delay cells go in front of it, each the longest
that carries the group's latest register no more than 0.1 ns past the
mean, until the group is within 0.1 ns of it. Where the port registers behind a
local gate are late on the whole, the gate's own clock pin climbs its
parent tree by their mean lateness instead. In the release build of 2.3
this moved the beat gate 1.269 ns earlier for 33 port registers and the
output time gate 1.044 ns earlier for 64. Results of the step in the
release build of 2.3, at ss on global-route parasitics, are given below.
No net took more than six taps, so it placed no hub. It found no earlier
tap for the 294 port registers on 25 leaves of the held words' own tree,
so it left them as they were.

.. list-table:: Port-skew step of the release build of 2.3, ss, global-route parasitics
   :header-rows: 1

   * - Clock
     - Registers held to the mean
     - Spread around the mean, before and after
     - Cells added
   * - clk_core
     - 748
     - -2.309 to +1.271 ns, -0.112 to +0.243 ns
     - 96 on 34 groups
   * - clk_ain
     - 33
     - -1.301 to +0.086 ns, -0.044 to +0.077 ns
     - 3 on one group

.. list-table:: Clock trees of the release build of 2.3 (clock-tree stage)
   :header-rows: 1

   * - Gate
     - Clock
     - Sinks
   * - array
     - clk_core
     - 2,893
   * - output
     - clk_core
     - 384, with the held words (360), the dither fill (210), the beat (33)
       and the output time (64) behind local gates
   * - configuration activity, behind the divider gate
     - clk_cfg
     - 392
   * - coefficient
     - clk_core
     - 351
   * - audio input
     - clk_ain
     - 266
   * - reference
     - clk_core
     - 253
   * - input
     - clk_core
     - 214
   * - control
     - clk_core
     - 61, with the loop (418), presentation (162), multiplier (156),
       position (120) and correction (65) gates behind it
   * - none (the ungated buffer, no tree)
     - clk_core
     - 31, with the frame timer's phase (66), core time bits 31:4 (28) and
       core time bits 55:32 (24) gates behind it

Port budgets count from the mean clock arrival at the registers on the
port paths, so these means are the block's clock latencies as the chip sees
them. The sign-off allows each port register 0.5 ns from the mean on
clk_core, 0.800 ns on clk_cfg and 1.221 ns on clk_ain.

.. list-table:: Clock latency at the port registers, sign-off of the release build of 2.3
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival at ss, tt, ff
     - Largest distance from the mean at ss, tt, ff
   * - clk_core
     - 734
     - 3.655, 1.960 and 1.324 ns
     - 0.257, 0.183 and 0.112 ns
   * - clk_cfg
     - 366
     - 3.433, 1.799 and 1.200 ns
     - 0.068, 0.037 and 0.027 ns
   * - clk_ain
     - 31
     - 2.560, 1.369 and 0.915 ns
     - 0.025, 0.028 and 0.020 ns

The ``clk_cfg_out`` edge at its pin is given in *Fulda-ASRC integration*,
Port timing.

Every port register is inside its limit at every corner. The clk_core
register farthest from the mean at ss is ``u_output/held_data[8][15]``, one
of the held output words, 0.257 ns after it. At tt and ff it is bit 0 of
the frame timer's low count (``u_control/u_timer/time_low[0]``). On clk_ain
the first stage of ``u_input/u_fifo/u_core_release_write``, which takes
``rst_core_n`` on clk_ain and hangs with the other ungated clk_ain
registers ahead of the gate's tree, arrived 1.064 ns before the mean at ss
with only clk_core balanced (route-31). The port-skew step holds it to the
clk_ain mean as well, and the largest distance on clk_ain is 0.025 ns at
ss (``u_input/sample_data[2]``).

The slowest clock edge at a register pin is 109.4 ps at tt, at
``u_control/u_timer/frame_start``, against the sign-off's
150 ps on all 6,181 register clock pins and the goal of 140 ps in its
configuration.

Power grid
----------

The grid has met1 rails along the cell rows, met4 straps in the
standard-cell areas and met5 straps across the whole block
(``flow/pdn.tcl``). The SRAMs' own met4 supply stripes run north to south in
both orientations and join the met5 straps. Signals route on met1 to met4,
and the met4 straps leave the clock corridor free. The block's supply pins
are the last 4 um at the west and east ends of every met5 strap, where the
chip's grid joins (``flow/pdn_pins.tcl``). The sign-off analyses static drop
with feed points there only, which ``scripts/power_sources.py`` writes into
the sign-off configuration from the floorplan and checks again.

.. list-table:: Power grid of the release builds, with their static drop
   :header-rows: 1

   * - Layer or item
     - Figure
   * - met1 rails
     - 0.48 um, on every row
   * - met4 straps
     - 1.6 um at a pitch of 55.2 um, outside the SRAMs
   * - met5 straps
     - 3.2 um at a pitch of 41.4 um on each rail, 52 VDD from y = 52.28 um
       and 53 VSS from y = 31.58 um
   * - supply pins and feed points
     - 104 VDD and 106 VSS, both ends of each met5 strap
   * - static drop, sign-off of the release build of 2.3
     - VDD 3.48 mV (0.193%) at H5, VSS 3.43 mV (0.190%) at H1, against
       54 mV (3% of 1.8 V)

``make check-power-sources`` finds the sign-off's feed points equal to the
strap-end pins of the floorplan of the release build of 2.3, and that
build passed the sign-off's grid, drop, DRC and LVS checks.

The worst points lie in the SRAM rows at x = 1,476.8 um, near the middle of
the die and 1,477 um from the west feeds. The analysis takes each instance's
power from the sign-off's own power check over the whole workload run,
57.2 mW in all, with every SRAM at 5.25 mW (the 5 mW of the requirements
plus its typical view's own figure). Since 52.5 mW of that is set rather than
measured, the drop is an estimate. The block's own drop uses 0.19 points of
the 3%, so the chip's grid has 2.8% up to the strap ends.

Scan chains
-----------

Every flop is a scan flop. ``flow/scan_swap.tcl`` swaps the flops for their
scan twins after the floorplan, and ``flow/scan_stitch.tcl`` stitches eight
chains by placement after the first global placement. Chain 7 holds the
clk_ain registers, and chains 0 to 6 split the clk_core and clk_cfg
registers evenly. The clk_cfg registers shift on clk_core, since
``test_mode`` holds every gate open. No chain ends on the first stage of a
synchronizer.

.. list-table:: Scan chains of the release build of 2.3
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 2 and 4 to 6
     - clk_core and clk_cfg
     - 840 each
   * - 3
     - clk_core and clk_cfg, with the 28 always-on flops at its head
     - 868
   * - 7
     - clk_ain
     - 273
   * - all
     -
     - 6,181

The always-on flops form one segment at the head of chain 3, the low count
first, so that the outputs that switch in idle feed near neighbours on
their own clock net and keep no repair buffer. At 25 MHz a full load of
the longest chain takes 868 cycles, 34.7 us. The scan shift simulation
(``scripts/check_scan.py``, which ``make check-scan`` runs) shifted 1,776
bits of ones, 0011 and 0101 through each chain of the routed netlist of
the release build of 2.3, and the sign-off of that build met shift setup
with +4.615 ns at ss and hold with +0.125 ns at ff. Both SDCs hold
``scan_en`` by case analysis at sign-off, so the ``scan_en`` tree to the
scan multiplexers is timed by the flow and by
``scripts/scan_enable_timing.tcl`` under ``make signoff``. On the release
build of 2.3, with the shift constraints and ``scan_en`` free, it reaches
the 6,181 scan selects 0.958 to 5.462 ns after the port at ss. At ff it
reports 5,908 of them, 0.515 to 1.638 ns after the port. Both are far
inside the 40 ns shift period.

The 76 spare flops (see Spare cells) are scan flops clocked behind gates,
so the stitch takes them like any other register. They are all on the
clk_core chains, since no spare flop is on clk_ain. How they spread over
chains 0 to 6 was not counted on 2.3.

Spare cells
-----------

After tape-out a change of function must be made in metal alone, so the
block carries spare gates and flops that such a change can wire in. There
are 566 of them, 1.9% of the 29,421 logic cells of 2.3's synthesized netlist
(buffers and ties aside), in 13 islands beside the logic where a change is
most likely. The plan is the table ``flow/spare_plan.tsv``, which both the
flow script ``flow/spares.tcl`` and the spare check read. It names each
island, the cells whose centre the island stands beside, the clock gate of
its flops, the largest distance from that centre, and the count of each
kind.

Mix and count
~~~~~~~~~~~~~

The kinds are enough for a small change of logic: inverters, NAND2, NOR2,
AOI21 and OAI21, MUX2, XOR2, buffers of two drives, and scan flops with an
asynchronous reset. The flop is sky130_fd_sc_hd__sdfrtp_1, the scan twin of
the dfrtp that the design's reset registers use, so a spare flop can take
any register of the block, reset or not. We use the drive-2 gates so that
a spare can drive a few hundred micrometres of new wire (see below).

The control islands sit where releases 1.2 and 1.3 needed changes: the AXI
slave and register file, the stream control with its lock detector, the
output stage and the input capture with its FIFO. They get 65 cells with
19 flops each. The islands of the eight MAC lanes with their history write
queues, and the one of the interpolator with the sequencer and coefficient
store, get 34 gates and no flop. With four flops in each of those nine
islands on the array and coefficient gates, the tree builder took the
array tree from 16 to 21 and 22 levels to reach them, and the mean clk_core
arrival at ss rose by 0.57 ns at the clock-tree stage (4.441 against
3.876 ns, ``make clock-tree-report``), so their 36 flops moved to the
control islands. A change in a lane that needs a register takes a flop
from the nearest control island, or one of the lane's own registers.

.. list-table:: Spare cells of each island
   :header-rows: 1

   * - Kind
     - Cell
     - Control island
     - Lane or interpolator island
     - All 13 islands
   * - inverter
     - inv_2
     - 10
     - 6
     - 94
   * - NAND2
     - nand2_2
     - 8
     - 6
     - 86
   * - NOR2
     - nor2_2
     - 8
     - 6
     - 86
   * - AOI21
     - a21oi_2
     - 4
     - 3
     - 43
   * - OAI21
     - o21ai_2
     - 4
     - 3
     - 43
   * - MUX2
     - mux2_2
     - 4
     - 3
     - 43
   * - XOR2
     - xor2_2
     - 4
     - 3
     - 43
   * - buffer
     - buf_2
     - 2
     - 2
     - 26
   * - buffer
     - buf_8
     - 2
     - 2
     - 26
   * - scan flop with reset
     - sdfrtp_1
     - 19
     - 0
     - 76
   * - all
     -
     - 65
     - 34
     - 566

The count is 4 x 65 + 9 x 34 = 566. The plan was sized at 2% of the
28,369 logic cells of release 2.0 (567) and kept since. The 29,421
logic cells of 2.3 would give 588. The islands also hold 81 tie cells
(sky130_fd_sc_hd__conb_1), which are not counted as spares.

Islands
~~~~~~~

``flow/spares.tcl`` runs after the first global placement, ahead of the
scan stitch. That placement leaves the pins out and runs without timing, so
its units stood up to 460 um from where the full placement puts them. The
script therefore fixes the pins from their table and places the cells once
more with the full placement's options. It then takes the centre of each
island's logic cells and searches outwards in 5 um steps for the nearest
free square. The square is sized for the island's cells at a density of
0.5 and must stay clear of every SRAM by 40 um, which covers the 5 um halo
and the 30 um read capture strips along the pin edges, and of every guide
of the floorplan, except that an island of a lane or of the interpolator
may stand inside the guides of its own logic. Their logic fills a guide
between two SRAMs, and outside it the nearest free square lay up to 427 um
away. Such a guide gives up the island's box, since the island's cells are
no members of it. The output island stays outside the output guide: the
output stage also sends the beats of idle frames, and an island in its
midst lengthens nets that switch then. The square becomes an exclusive
region with the island's cells as its group, so the later placement keeps
them inside it and every other cell outside. No coordinate is written into
the script.

.. list-table:: Spare islands
   :header-rows: 1

   * - Island
     - Logic (cell names)
     - Clock gate of its flops
     - Largest distance, um
   * - config
     - ``u_config/``
     - configuration activity gate
     - 100
   * - control
     - ``u_control/u_stream/``
     - input gate
     - 100
   * - output
     - ``u_output/``
     - dither fill gate
     - 200
   * - input
     - ``u_input/``
     - input gate
     - 100
   * - interpolator
     - ``u_array/u_interpolator/``, ``u_array/u_sequencer/``, ``u_coef/``
     - none (no flops)
     - 400
   * - lane0 and lane4
     - lane k and history write queue k
     - none (no flops)
     - 400
   * - lane1 to lane3, lane5 to lane7
     - lane k and history write queue k
     - none (no flops)
     - 150

A lane and the write queue of its SRAM share one island, since both stand
at that SRAM's mouth. The distance is measured from the centre of the
island's cells to the centre of its logic's cells. In the release build of
2.3 the islands of the lanes and of the interpolator stand 20 to 84 um from
their logic, inside their guides. The output stage fills its own guide at
the east end, and its island stands just west of the guide, 165 um from its
logic.

The limits come from the wire that a change must drive. At 400 um of met1
and met2 a new net carries about 70 fF (0.17 fF/um, the platform's wire
figures) plus its pins. At ss with the long-life grade, nand2_2, inv_2,
mux2_2 and buf_2 drive 80 fF with edges of 0.58 to 0.66 ns, inside the
0.75 ns limit. The two-stage kinds (nor2_2, xor2_2, a21oi_2, o21ai_2) reach
0.75 ns at about 40 fF on their rising edge, so on a net longer than about
200 um they drive the island's buf_8 (0.22 ns at 80 fF), which drives the
net. The wire from the logic to a spare's input is driven by a cell of the
logic, which a metal change cannot resize, so a small driver far from the
island needs a spare buffer near it as a repeater.

Ties, holding and clocking
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate input is tied low through a conb_1 of its own island. Each tie
cell serves at most 16 inputs and stands ahead of the cells that it serves,
so a tie net stays within a few rows. The gates, the tie cells and the tie
nets are dont_touch, so no repair resizes, buffers or removes them. Gate
outputs are left open.

The spare flops are not dont_touch, because the tree builder stops at a
register that repair may not change. Instead each one is wired like a
working register, so that no repair has a reason to touch it:

- D is tied low and RESET_B high, through the island's tie cells.
- CLK is on the leaf net of a clock gate that stays closed in idle. The
  gate is the one of the island's own logic where that gate closes in idle,
  and otherwise the input gate. The control island takes the input gate,
  since every gate behind the control gate opens in idle (in the idle
  window of ``make check-power`` on the placed netlist, the ratio loop's
  gate passed 24 edges and the control gate itself 536).
- SCE is on ``scan_en``, and the scan stitch puts each spare flop on the
  chain of its clock by placement, with the other flops, so SCD is driven
  and Q drives the next scan input.

In functional mode ``scan_en`` is low, so a spare flop loads zero when its
gate opens and nothing reads its Q. The equivalence proof holds
``scan_en`` at 0 and finds the spare flops unobservable.

Layers of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of sky130_fd_sc_hd stands on li1, so an open output has no
contact to met1. A metal-only change of this block may draw mcon, met1, via,
met2, via2 and met3. li1 and every layer below it, via3, met4, via4 and met5
stay as built, and so does the metal fill. met4 carries the power grid's
straps and the root clock trunks, and the sign-off's frozen check compares
whole layers, so met4 cannot be open to a change and held for the grid at
the same time. A net that the change touches keeps its via3s and its wiring
on met4 and above, with a 0.6 um stub of met3 at each via3
(``flow/fix_wiring.py``), and is routed again on met1 to met3 between its
pins and those via3s. The frozen table of such a change lists li1, via3,
met4, via4 and met5 as frozen layers and keeps the base layers, the clock
tree, the pins, their order and the outline.

The frozen check passes via3, met4, via4 and met5, but it counts every new
contact (``L1M1_PR``) as a change of li1, because the contact's definition
carries a 0.17 um li1 landing. Each landing lies inside the li1 pin that it
lands on, so li1's shapes stay as built. A change that uses a spare gate
needs a new contact on the gate's open output, so no such change can pass
that item, and it stands as a row of ``signoff/pending`` (layer li1 of the
frozen check). The project's base-layer check
(``scripts/check_base_layers.py``) stands in for it. It compares the
change's GDS with the start's, shape for shape and instance for instance,
on every layer below mcon and on via3, met4, via4 and met5. Where an item
differs, it compares the merged shapes of that layer around the item, so a
contact whose landing lies inside its pin is no change. A copy with one
cell moved must fail it on poly.

Under that rule every spare pin can be reached:

- A connected pin (a tied input, or the flop's CLK, SCE, SCD and Q) keeps
  the mcon that the router gives its net. A change cuts the met1 wire and
  uses the same contact.
- RESET_B of sdfrtp_1 has a met1 pin of its own.
- An open output takes a new mcon on its li1 pin. The spare check finds
  for each open output a spot where a 0.17 um contact with its met1 landing
  (0.06 and 0.03 um of enclosure, at least 0.083 um2) fits 0.14 um clear of
  the cell's own met1. The inner met1 straps of sdfrtp_1 leave no such spot
  on D and SCE, which is one more reason why every flop input stays
  connected.

Using a spare
~~~~~~~~~~~~~

For a gate:

1. Pick a free spare of the needed kind in the island next to the logic.
   The spare check's report lists every spare with its island and the
   point where its output takes a contact.
2. Disconnect each input that the change uses from its tie net and connect
   it to its new net. Inputs that the function does not use stay tied.
3. Connect the output to the net that it must drive, and disconnect the
   old driver's pin from that net.
4. Route the changed nets on met1 to met3 only (mcon, via and via2), with
   the new mcon on the output's li1 pin. A changed net keeps its via3s and
   what lies above, and the new wiring joins the met3 stubs left at those
   via3s. Every other net is held as special wiring and the fill near the
   change as a blockage, so that neither moves.
5. Run the spare check with the used spares listed (``make check-spares
   SPARE_USED=FILE``), which then judges only the spares still free, the
   change's own sign-off with its frozen table, and the base-layer check.

For a flop:

1. Take a spare flop in the island next to the logic. Its clock is the
   leaf of the gate in the island table, so it loads only while that gate
   is open. If the new register must load in other cycles, put a spare
   mux2_2 in front of D as a hold multiplexer, with Q on its other input.
2. Move D from its tie net to the new data net. For a register with a
   reset, move RESET_B from the tie net to the unit's reset net, otherwise
   leave it tied high.
3. Leave CLK, SCE and SCD as they are, and add the new loads of Q to its
   chain net. The flop stays on its chain, so the scan shift still passes
   through it.
4. Route, check and sign off as for a gate. The equivalence proof of the
   change then pairs the spare with the new register of the changed RTL.

A register that must be clocked while its island's gate is closed cannot
be made from these spares.

Release 2.1's change
~~~~~~~~~~~~~~~~~~~~

Release 2.1 was made under these rules, with 20 spares of the config,
control and input islands and one reused repair buffer on 2.0's layout.
Releases 2.2 and 2.3 are new layouts, so none of that wiring is in them.
The spares taken, the nets and paths that changed and the attempts that
failed are in the run record *Release 2.1: metal-only change of release
2.0 with its spare cells*, and the release in *Fulda-ASRC release
history*, Release 2.1.
The scripts of that change (``eco/``, ``flow/fix_*.py``,
``flow/fix_*.tcl`` and ``scripts/check_base_layers.py``) stay in the tree,
outside the build and CI, and run at commit a55db06, whose Makefile has
their targets.

The spare check
~~~~~~~~~~~~~~~

``make check-spares`` (``scripts/check_spares.py``) reads the latest
layout DEF, the plan and the cell and SRAM LEFs. It lists every island with
its cells, ties, position and distance, and compares the count of each
kind with the plan. It fails in these cases:

- A spare input is floating or not on a tie net of its own island, a
  spare flop's RESET_B is not tied high, or a tie net leaves its island.
- A spare output drives a net. A flop's Q may drive only scan inputs and
  ``scan_out``, also through hold and repair buffers.
- A spare flop's clock does not come from its island's clock gate.
- A spare cell lies outside its island's region or within 40 um of an
  SRAM, or an island stands farther from its logic than the plan allows.
- A spare pin cannot be reached by a metal-only change. On a routed DEF a
  connected li1 pin must have its contact in the routing.

Spare flops may be resized by repair, so the check counts any drive of
sdfrtp as the planned kind. ``make check-spares-fault`` takes one spare
input off its tie net in a copy of the DEF and passes only when the check
fails on exactly that pin. Both targets belong to ``make checks``.

.. list-table:: Spare check on the routed layout of the release build of 2.3 (``make check-spares``)
   :header-rows: 1

   * - Check
     - Result
   * - Spares by kind against the plan
     - 566 of 566 in 13 islands, with 81 tie cells, 0 used
   * - Distance from the logic's centre
     - 8.1 to 12.7 um (config, control, input), 164.8 um (output), 20.5
       to 61.1 um (lanes 1 to 3 and 5 to 7), 21.3, 83.3 and 67.5 um
       (interpolator, lanes 0 and 4), each inside its limit
   * - Reach of the 1,909 spare pins
     - 490 open outputs at a new mcon, 1,419 pins at met1 (tied inputs and
       flop pins at their routed contact)
   * - Fault copy with ``spare_config_0/A`` floating
     - check fails on that pin alone
   * - Scan shift (``make check-scan``, routed netlist)
     - 8 chains, 6,181 flops, 1,776 bits through each
   * - Flops behind a clock gate (``make check-gating``)
     - 6,146 of 6,181 (99.4%)
   * - Idle and full load (``make check-power``, routed, tt parasitics)
     - 0.752 and 4.953 mW, 15.2%, over the 15% limit
   * - Port skew of clk_core at ss (sign-off)
     - 0.257 ns over 734 registers

On an earlier build with the islands (commit 27bb105), the clock-tree
stage moved the register ``u_history/gen_sram[0].u_queue/entries[3][18]``
from x = 1,100 um to the east end of its row at x = 3,265 um, and six clock
pins then broke their limits. In the release build of 2.3 the register
stands at x = 369.38 um in the west column, 43 um from its SRAM, the
sign-off's clocks check passed (slowest clock pin 109.4 ps at tt) and
``make check-clock-slew`` found 0 of 8,465 clock-network pins over
0.40 ns. The cause of the earlier move was not found.

Power
-----

Idle standard-cell power must be at most 15% of the power at full load (16
channels at 48 kHz in and out). Both come from the testbench's activity on
the routed netlist, with the gating that the design uses in operation.
``make check-power`` runs each bench run on the RTL to find its window,
runs it again on the routed netlist and writes the activity of the window,
and reads it into the timing tool at the typical corner. The full-load window
is 16 frames of ``test=workload`` once the output plays (48 kHz in and out,
dither on), and the idle window is 8 frames of ``test=idle`` after the block
has gone idle and the coefficients have been loaded and read back.

.. list-table:: Standard-cell power of the release build of 2.3 (``make check-power``)
   :header-rows: 1

   * - Run and window
     - Cells
     - Clock
     - Registers
     - Logic
   * - ``test=workload``, 1,711,830 to 2,045,156 ns
     - 4.953 mW
     - 1.653 mW (33.4%)
     - 1.775 mW (35.8%)
     - 1.524 mW (30.8%)
   * - ``test=idle``, 479,641 to 646,304 ns
     - 0.752 mW (15.2%)
     - 0.440 mW (58.5%)
     - 0.199 mW (26.5%)
     - 0.112 mW (14.9%)

The corner is tt_025C_1v80 with the kit's typical library. The netlist is
the routed one of the release build, and every one of its cell pins carries
activity. The wires are those of the routed layout, extracted at the
typical RC corner (``scripts/extract_parasitics.tcl``). Clock means the
tree buffers, inverters, delay cells and gates, registers the flops with
their clock pins, and logic everything else. Idle power is 15.2% of full
load, over the 15% limit, so ``make check-power`` fails on the release
build of 2.3. Full load moves by up to 4% between layouts of the same RTL
(route-37 to route-41), and the ratio with it.

``make power-breakdown`` splits the idle figure by clock group, traced from
the clock ports:

.. list-table:: Idle standard-cell power of the release build of 2.3 by clock group (``make power-breakdown``)
   :header-rows: 1

   * - Group
     - Idle
   * - clk_core gated trees, with the forwarded ``clk_cfg_out``
     - 0.151 mW
   * - free clk_core trunk, with the entry buffer, the repeater and the
       other buffers up to the gates
     - 0.150 mW
   * - always-on registers
     - 0.115 mW
   * - fan-out of the always-on registers up to the next register
     - 0.088 mW
   * - gated registers
     - 0.084 mW
   * - tree of the ungated clk_core registers (port-skew buffer and delays)
     - 0.058 mW
   * - clk_ain trunk and ungated tree
     - 0.042 mW
   * - gates on the free clocks (the eight clk_core root gates, the clk_ain
       gate and the timer's three gates)
     - 0.039 mW
   * - other logic
     - 0.024 mW

The local gates behind the control and output gates keep the registers of
the frame sequence and the slot walk off the edges they do not load on,
and the gates of core time's top bits and of the multiplier keep those
registers still between their loads. What stays clocked in idle is the
free trunk, about 1 mm from the clock entry to the root gates, the output
and control gates' own trees for the slot walk and the sequence of every
frame, the forwarded configuration clock and the clk_cfg divider, and the
always-on registers. Gating the trunk at the entry is the next step
(run record *Route-37 to route-41: idle power under 15% for release 1.1*).

The SRAMs are counted apart, at 5 mW for each active SRAM as the
requirements set it, so 50 mW for the ten at full load. In idle they are
deselected and their clocks stop. Their typical-only timing view gives
2.412 mW for the ten over the full-load window and 0.177 mW of leakage in
idle, and those two figures are estimates.

Size
----

The plan estimated 37,000 cells. The first synthesis at the real clock, with
the slow corner and the long-life grade, came out at about 26,000, mainly
because a lane of 24x16 Booth multiplier, carry-save accumulator and capture
registers is about 1,430 cells rather than 3,000. ``LANES = 4`` would give
about 20,500, so 8 stays the nearer value. The idle-power rework added about
2,200 cells, mostly in the controller, and the local gates and the
core-time isolation of release 1.1 about 200 more. The fixes since release
2.0 and the 56-bit core time add 1,052 cells against the 28,424 of release
2.0's synthesis, 892 of them in the controller. ``LANES`` in the package
takes 4 or 8, the values in the required range that divide the 16 channels
evenly.

.. list-table:: Size by unit, synthesis in the release build of 2.3
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
     - Area um2
   * - MAC array with interpolator and sequencer, 8 lanes (u_array)
     - 26,000
     - 12,588
     - 137,860
   * - history store with write queues (u_history)
     - in the MAC array
     - 2,215
     - 42,219
   * - coefficient store (u_coef)
     - in the MAC array
     - 219
     - 2,880
   * - ratio and phase controller (u_control)
     - 5,000
     - 9,584
     - 88,788
   * - input capture (u_input)
     - 2,000
     - 1,702
     - 18,729
   * - output stage (u_output)
     - 2,500
     - 1,488
     - 25,244
   * - configuration (u_config)
     - 1,500
     - 1,574
     - 16,412
   * - clocks, resets and top level
     -
     - 106
     - 879
   * - total
     - 37,000
     - 29,476
     - 333,011

The synthesized netlist has 6,130 flops. After scan, the clock tree, repair
and routing, the release build of 2.3 holds 44,912 cells besides the fill,
decap and tap cells and the macros, with 6,181 flops, the 76 spare flops
among them. The flow removed the 25 flops of lane 0's result register,
which drive nothing, because lane 0 hands its rounded value to the output
stage directly.
