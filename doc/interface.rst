Fulda-ASRC interface
====================

This is what the block shows at its ports and registers. The numeric formats,
loops and frame schedule behind them are in *Fulda-ASRC specification*.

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
input frame is 16 samples in channel order. Between two samples there is at
least one clk_ain cycle with ``ain_valid`` low, and input frames start at least
128 clk_ain cycles apart. A sample out of channel order drops the frame and
sets ``STICKY.capture_error``. The input has no back-pressure: a sample taken
while ``rst_ain_n`` or ``rst_core_n`` holds the FIFO in its flush is dropped,
and capture starts again at the next channel 0.

Output frames
-------------

Each output frame is 16 beats, channels 0 to 15, with ``out_last`` on channel
15 and the same ``out_time`` on all 16. A beat is transferred at a rising edge
of clk_core with ``out_valid`` and ``out_ready`` both high. While ``out_valid``
is high and ``out_ready`` low, all ``out_*`` outputs are stable. ``out_valid``
never waits for ``out_ready``.

``out_wck_strobe`` is high for one cycle at cycle 0 of every frame. With
``out_ready`` held high, channel ``c`` of the frame is on the port in cycle
``71 + c`` for ``c < 8`` and ``127 + c`` for ``c >= 8``, so channel 15 is in
cycle 142 and a frame takes 143 cycles.

When the first sample of a frame is ready in cycle 70 and beats of the previous
frame are still waiting, the new frame is dropped whole and
``STICKY.frame_dropped`` is set.

Muted and idle frames are sent on the same schedule with zero data.

Configuration bus
-----------------

The AXI4-Lite slave runs on clk_cfg, which leaves the block on
``clk_cfg_out``. Addresses are byte addresses; bits 1:0 are ignored. The slave
takes one access at a time:

* A write is accepted when ``cfg_awvalid`` and ``cfg_wvalid`` are both high;
  ``cfg_awready`` and ``cfg_wready`` are high together for one cycle. The
  response follows on ``cfg_b*``, and the next access is accepted only after
  ``cfg_bready``.
* A read is accepted with ``cfg_arready``, and the data follows on ``cfg_r*``.
* When a write and a read are both offered in one cycle, the write is taken
  first and the read after its response.

Register accesses complete in two clk_cfg cycles. Window accesses wait for a
free cycle of their bank, at most four clk_cfg cycles during a pass.

.. list-table::
   :header-rows: 1

   * - Response
     - When
   * - OKAY (0)
     - every access that completes normally, including unmapped register
       addresses, which read zero and ignore writes
   * - SLVERR (2)
     - an accepted access during which the core domain enters reset; the
       response is given once the core domain has left its reset

While ``rst_cfg_n`` or ``rst_core_n`` holds its domain in reset, and until its
synchronizer has released it, ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` are low, and ``cfg_bvalid`` and ``cfg_rvalid`` are low. The
slave sees a core reset through a two-stage synchronizer on clk_core, so that
no register of the slave changes between clock edges. An access that
completes within the first two clk_core cycles after ``rst_core_n`` falls is
therefore still answered OKAY, and its valid signal can rise in those two
cycles. An access offered in the first cycle after the ready signals rise is
served normally.

Register map
------------

Offsets are from 0x0000. Every register is 32 bits. RW registers read back
what was written in their defined bits; other bits read zero.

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
     -
     - bits 2:0 state, bit 3 locked, bit 4 muted, bit 5 ref_seen
   * - 0x00C
     - STICKY
     - W1C
     - 0x00000000
     - bit 0 frame_dropped, 1 fifo_overflow, 2 queue_overflow,
       3 capture_error, 4 window_lost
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
     - bits 15:0, frame ticks without input before idle
   * - 0x01C
     - LOOP_GAIN
     - RW
     - 0x00000E06
     - bits 4:0 KP, bits 12:8 KI (shifts)
   * - 0x020
     - LOOP_SLEW
     - RW
     - 0x01000000
     - largest change of the increment per frame, in units of 2^-40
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
     -
     - position of the latest frame that ran the MAC array: bits 31:25
       sequence number (the count of such frames since the core reset,
       including this one), 24:17 rd_ptr[7:0], 16:12 p, 11:0 f; updated at
       the frame's tick
   * - 0x044
     - INCR_LO
     - RO
     -
     - current increment, bits 31:0
   * - 0x048
     - INCR_HI
     - RO
     -
     - current increment, bits 42:32 in bits 10:0
   * - 0x04C
     - LOOP_ERROR
     - RO
     -
     - loop error ``e`` of the latest frame, signed 8.24
   * - 0x050
     - FRAME_COUNT
     - RO
     -
     - frame ticks since the core reset
   * - 0x054
     - REF_TIMECODE
     - RO
     -
     - ``ref_timecode`` at the latest reference pulse
   * - 0x058
     - REF_PTP_LO
     - RO
     -
     - ``ref_ptp_time`` bits 31:0 at the latest reference pulse
   * - 0x05C
     - REF_PTP_HI
     - RO
     -
     - ``ref_ptp_time`` bits 63:32 at the latest reference pulse
   * - 0x060
     - REF_CORE_TIME
     - RO
     -
     - core time at the latest reference pulse
   * - 0x064
     - INPUT_PERIOD
     - RO
     -
     - bits 19:0, clk_core cycles per 16 input frames (``T16``)
   * - 0x068
     - WRITE_FRAME
     - RO
     -
     - bits 31:16 newest complete input frame, bits 15:0 ``wr_frame``

The state field reads 0 STOPPED, 1 LOCKING, 2 FILL, 3 PLAY and 4 IDLE. RO
registers reset with the core domain; RW registers and STICKY reset with the
configuration domain. Writing 1 to a STICKY bit clears it. An event in the same
cycle as the clearing write sets the bit again.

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
bits 15:0 and tap ``t + 32`` in bits 31:16. ``cfg_wstrb`` masks bytes of a
window write. The SRAMs are not cleared by any reset, so the window reads
what was last written, or unknown values after power-up.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and read in the same cycle, any addresses
     - the write completes first; a read of the same register returns the
       new value
   * - register write and a loop or status update of the same register
     - RW registers are written only by the bus; RO registers are written
       only by the core, and a read returns the value before or after the
       update, never a mix of bits within one register
   * - STICKY clear and a new event of the same bit in one cycle
     - the bit stays set
   * - window access and a MAC read of the same bank
     - the MAC read has the cycle; the window access takes the next free
       cycle of that bank
   * - window write during a pass
     - reads of that word later in the pass return the new data; earlier
       ones returned the old
   * - history write and MAC read of the same SRAM
     - the MAC read has the cycle; the write waits in its queue
   * - access in the first cycle after ``rst_cfg_n`` ends
     - accepted once the ready signals rise, and served normally; RW
       registers hold their reset values
   * - access in the first cycle after ``rst_core_n`` ends
     - accepted once the ready signals rise, and served normally; RO
       registers hold their reset values
   * - sample in the first clk_ain cycle after ``rst_ain_n`` ends
     - dropped unless the flush has ended and it is a channel 0 sample
