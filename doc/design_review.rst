Fulda-ASRC design review
========================

The plan was reviewed before any design work, by reading it against the
requirements and working concrete cases through it. A second reading of the
plan raised five more cases (S1 to S5). Each row below gives the failing case,
its severity, the fix that the specification now carries, and the test or run
in this repository that covers it. Bench runs are named by their plusargs
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset with no audio, software loads 1,024 coefficient words.
       Idle has closed the coefficient path's gate and only an input sample
       wakes it, so the write response never comes. A window access accepted
       just before ``rst_core_n`` never gets a response.
     - high
     - A pending window access opens the coefficient gate alone, and in idle
       every cycle is free for it. An access that meets a core reset
       completes with SLVERR.
     - ``test=idle`` (full load and read-back while idle), ``test=reset_core``
       (window access in flight across ``rst_core_n``)
   * - R2
     - Every flop is scanned, so the second stage of each reset synchronizer
       shifts chain data, and a 0 there resets its domain in mid-shift.
     - high
     - With ``test_mode`` high each synchronizer passes its reset port
       straight through, and the shift SDC holds the reset ports inactive.
     - scan shift simulation with 0011 and 0101 patterns through every chain;
       sign-off in the shift mode
   * - R3
     - Rotated coefficient banks are 416.5 um wide, which cuts off the west
       column, and their met4 supply stripes run parallel to the met5 straps.
     - high
     - The banks stand unrotated, C0 (R0) above C1 (MX), at the west end of
       the channel with the west column holding standard cells only.
     - floorplan check in CI (orientations, keep-outs, pin sides); early
       sign-off on the placed design
   * - R4
     - Input and output at 48 kHz, the stream stops for one second. The read
       pointer runs on 128 places, so on restart the window straddles the
       writer and replays old audio.
     - medium
     - The output mutes as soon as the window reaches past the newest complete
       frame or the writer would overtake it. On restart the read position is
       re-centred while muted.
     - ``test=restart``
   * - R5
     - With taps 2m and 2m+1 in one word, tap 2m+1 at p = 31 needs phase 0 of
       the next word, so every odd tap is interpolated toward itself.
     - medium
     - A word holds taps t and t + 32, passes run 0, 32, 1, 33 and so on, bank
       E is addressed one word ahead at p = 31, and tap 63 takes zero.
     - ``test=phase31`` (f near 0 and near 4095)
   * - R6
     - Writer at 9, reader at 5, ``rst_core_n`` alone: the Gray read pointer
       jumps two bits at once and the reader later pops used entries again.
     - medium
     - The FIFO resets as one unit. Each side blocks the crossing before any
       pointer that the other side reads is cleared, and leaves the flush only
       when both resets have ended.
     - ``test=reset_core``, ``test=reset_ain``
   * - R7
     - A one-cycle interpolator (bank select, 17-bit subtract, product and a
       29-bit add) needs about 12.6 ns at the slow corner against 10.3 ns.
     - medium
     - Two interpolator stages. The lane hands its product to the
       accumulator in carry-save form, so the frame stays at 143 cycles.
     - placed timing at ss_100C_1v60; ``test=workload`` (frame_cycles)
   * - R8
     - 44.1 kHz in and 192 kHz out is a ratio of 0.2297, below the planned
       0.23, so the loop clamps and the history laps every 4.3 s.
     - medium
     - Supported ratios are 0.229 to 4.36.
     - ``test=rate_up``, ``test=rate_down`` (sources 1000 ppm off)
   * - R9
     - Port-1 pins lie on the macros' top edges, which sit on the core
       boundary, so their tie-offs cannot be routed.
     - low
     - Each SRAM row is inset about 15 um from the core edge.
     - floorplan check in CI; routing of the first full pass
   * - R10
     - Two banks of 512 words fill a 12-bit byte address space, leaving no
       room for registers.
     - low
     - 13-bit addresses, registers in the lower 4 KB, the window in the upper
       4 KB.
     - ``test=registers`` (both ends of each half)
   * - S1
     - ``rst_ain_n`` alone falls just before a clk_core edge and clears the
       FIFO pointers asynchronously. The core-side empty flag and read data
       change inside their setup window, so one write queue sees a push and
       another does not. ``rst_core_n`` does the same to the AXI slave.
     - high
     - No register that another domain reads is cleared asynchronously. The
       FIFO pointers are cleared by synchronizers after the other side has
       blocked, and registers read across the clk_core and clk_cfg boundary
       take their reset synchronously.
     - ``test=reset_ain``, ``test=reset_core``, ``test=reset_cfg``; the
       crossings check of sign-off
   * - S2
     - The clk_cfg divider's toggle sits in the core domain, so
       ``rst_core_n`` alone stops clk_cfg during an AXI access, and no
       SLVERR can be returned.
     - high
     - The toggle is cleared only while both ``rst_core_n`` and
       ``rst_cfg_n`` are asserted, seen through a clk_core synchronizer. A
       reset of one domain alone leaves clk_cfg running at half rate.
     - ``test=reset_core`` (SLVERR returned during the core reset),
       ``test=reset_cfg``
   * - S3
     - The input returns at 192 kHz after running at 48 kHz. The output
       unmutes on a frame count before the held increment of 1.0 has moved
       toward 4.0, plays old frames, and mutes again.
     - medium
     - On a restart the increment is set from the measured input period
       while muted, the loop must lock before the read position is used, and
       the output plays only once the whole window holds new frames.
     - ``test=restart`` (restart at another rate)
   * - S4
     - A gap of 100 frames, shorter than the idle count: 8-bit pointers show
       a legal lag again once the read pointer has lapped, so old audio
       plays and the delay stays 3.25 ms too long.
     - medium
     - Frame indices are 16 bits wide, an invalid window latches the mute,
       and only the whole start sequence with its re-centring releases it.
     - ``test=restart`` (short gap)
   * - S5
     - ``out_ready`` stays low for 500 cycles at 192 kHz, so frame n is still
       in the buffer when frame n + 1 is ready. No rule says what happens.
     - medium
     - The new frame is dropped whole, held beats stay stable, phase and
       time advance as usual, and ``STICKY.frame_dropped`` records it.
     - ``test=backpressure``
