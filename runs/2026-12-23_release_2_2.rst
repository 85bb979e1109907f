Release 2.2: base-layer build with the fixes of 2.1, R18 and R25 to R31
=======================================================================

Simulation of release 2.1's RTL through its ports, at LANES = 8 and
LANES = 4, showed seven faults of function that no bench had caught (design
review rows R25 to R31), and R18 was still open. Several fixes need new
flops, so release 2.2 is a base-layer build, laid out once from ``rtl/``.
``rtl/`` now holds 2.1's four fixes (``eco/fixes.patch``), R18's
(``eco/deferred.patch``, then widened from 44 to 56 bits) and the fixes of
R25 to R31. The verdict of the release build is in `Release build`_.

Failing cases on release 2.1
----------------------------

Each fault got a run of the fix bench (``tests/asrc_fix_tb.sv``), written
from the specification and the fault's rule apart from its fix, and run on
2.1's RTL before the fix. ``make fix-bench-release-2-1``
takes 2.1's RTL from git (the release build's commit b2f7952 with
``eco/fixes.patch``) and requires every one of these runs to fail by its own
checks. It did, on the release build of 2.2 and before the fixes:

.. list-table:: Release 2.1's RTL (``make fix-bench-release-2-1``)
   :header-rows: 1

   * - Run
     - First failure on 2.1
   * - ``i1_early_channel0`` (R25)
     - input frame 131 cut after channel 0 and frame 132 on time: 3 frames
       later STATUS reads 0x00000010 (STOPPED, muted), STICKY 0x00000008
   * - ``i2_long_stop_fill`` (R26)
     - 401 input frames after CTRL.enable was set the stream is in FILL
       (STATUS 0x0000001a)
   * - ``i3_lanes4_short_frame`` (R27, LANES = 4)
     - a frame ended after 196 cycles, where a whole frame at 4 lanes takes
       267, and 149 failures follow (channels 8 to 15 missing, later beats
       numbered 8 high)
   * - ``i3_half_frame_limit`` (R27)
     - a frame of 781 cycles, less than half a frame period (781.25 cycles
       at 48 kHz)
   * - ``i4_loop_lost_frame`` (R28)
     - LOOP_ERROR 1.0331 frames 535 frames after the lost frame, past the
       step of -1.0005 frames, and no lock 1,500 frames after it
   * - ``i5_reenter_stopped`` (R29)
     - LOCKING one frame after CTRL.enable was set again, with no frame
       stamped since the state came back to STOPPED
   * - ``i6_loop_error_reset_power`` and ``i6_loop_error_reset_core`` (R30)
     - LOOP_ERROR unknown after power-up; 0x46ffffff after 77 input frames
       and 0x21ffffff after 40, read in the first frame after a core reset
   * - ``i7_enable_cut`` (R31)
     - CTRL.enable low from cycle 73: STOPPED with the old INCR, but
       LOOP_ERROR formed with the start-up increment
   * - ``r18_lost_reference`` and ``i8_lost_reference_long`` (R18)
     - ``out_time`` 57.266 s behind 2^32 cycles after the last pulse edge

The runs with a deposit, at LANES = 4 or over 170 ms of core time are in
``tests/fix_bench.mk``; the others are in the sign-off's fix bench. On
2.2's RTL all 19 runs of the fix bench pass (``make check-fix-bench-rtl``).

The fixes
---------

R25. Two dropped frames put their stamps two input periods apart, and the
gap test was more than two periods, so one cycle of jitter decided whether
the measurement was cleared and the stream stopped. The limit is now 2.5
periods (T16/8 + T16/32). The stamps of two dropped frames stay at least
0.49 of a frame period (minus 6.7 cycles) under it, and an input that misses
two or more whole frames lands at least that far over it.

R26. ``first_frame`` was noted only on entry to STOPPED, so after 32,768
frames the signed 16-bit differences against it read negative, the start
count as well as FILL's margin. It is now kept at most 512 frames behind the
newest stamped frame at every update; both tests already hold at 256, so no
decision changes. After a long stay with the input running the output plays
as soon as the loop has locked, about 74 input frames after CTRL.enable at
192 kHz in and 44.1 kHz out, sooner than the "about 160" of a 48 kHz start,
because the history is already full.

R27. Half a frame at 192 kHz (195 cycles) is shorter than a 4-lane frame
(267 cycles), and the limit was taken on the signed error before the carry.
A correction now leaves at most a quarter turn of phase after the carry, so
no frame is shorter than three quarters of a period (294 cycles at 192 kHz),
and the output stage numbers each frame's beats from its channel 0 beat.
The part of a correction above the limit is dropped; the next pulse edge
measures it again.

R28. While the slew limit held the increment, the integrator kept adding
its term and wound up. The filter now runs target, slew limit, increment
and last the integrator, which holds in a frame whose step the slew limit
cut (one flop). ``make check-loop-step`` runs the filter's step response
(``scripts/loop_step.py``, written to follow the RTL's arithmetic; it is
not simulated against the RTL) over KP 2 to 8, KI from KP + 2 to 20 and
LOOP_SLEW from 2^(26 - KP) to 2^31: 1,050 of 1,050 settings recover, with
an opposite swing of at most 0.956 frame and ``|e|`` under LOCK_TOL by
frame 16,146. At the reset settings the swing is 0.410 frame and the error
is under LOCK_TOL from frame 1,386. 2.1's filter fails the same script
(530 of 1,050 settings fail, and the reset settings run into the 128-frame
limit of LOOP_ERROR). The model's filter follows the RTL.

R29. The flag that kept R16's start ran on the input gate and outlived its
stay. With R26 the count is exact, so the flag is gone and the start follows
the count alone (one flop fewer).

R30. ``stamp_time`` and ``stamp_frame`` now reset with the core, so until
the first stamp LOOP_ERROR is formed as if frame 0 had been stamped at core
time 0.

R31. The multiplier took the start-up increment when a start was due at
its step, and the update read CTRL.enable again later. The start is now
decided once, at that step, and the update follows it.

R18. Core time, its capture at the pulse edge and the difference are 56
bits, so the time since the last pulse wraps after 2^56 cycles (30.4 years
at 75 MHz). The difference is the multiplier's 56-bit operand against
NS_PER_CYCLE, so the schedule is unchanged.

Each fix has a fault patch in ``tests/faults/`` that takes it out of
``rtl/`` again; the sign-off's faults check applies each and requires its
runs to fail. Item 2's patch also stands for R16's flag, which R29 removes,
and ``fix_r15``, ``fix_r17`` and ``fix_r19`` now patch ``rtl/``.

Layouts and closure
-------------------

The flow is 2.0's but for one clock-entry setting (below). Each layout
took 4 to 13 minutes to GDS at four threads, and each was judged by
``signoff run --only slack,electrical``, the last two also by ``clocks``:

.. list-table:: Layouts of release 2.2's RTL
   :header-rows: 1

   * - Run
     - RTL
     - Setup at ss
     - Hold at ff
     - Idle power
   * - rel22-1
     - 2.1's fixes and R18 at 44 bits
     - +0.613 ns
     - +0.137 ns
     - not run
   * - rel22-2
     - every fix, core time 56 bits
     - +0.385 ns (``out_ready`` to the output stage)
     - +0.134 ns
     - 15.1% (0.738 of 4.874 mW), over the 15% limit
   * - rel22-3
     - rel22-2 with the timer's top bits and the multiplier gated
     - +0.203 ns (``ref_pulse`` to ``ref_core_time_captured[36]``)
     - +0.151 ns
     - 14.6% (0.707 of 4.842 mW)
   * - lay1
     - rel22-3 built again on the next machine
     - +0.203 ns
     - +0.151 ns
     - not run
   * - lay2
     - lay1, with the top bits' gate gathered beside the root gates
     - +0.318 ns
     - +0.142 ns
     - 14.6% (0.704 of 4.817 mW, release build of 8eb6699)
   * - lay3
     - lay2, with a clkbuf_16 on the ungated clock net
     - +0.283 ns
     - +0.144 ns
     - 14.8% (0.720 of 4.864 mW)

Idle power of rel22-2 was set against a rebuild of 2.1's layout on this
machine (commit a55db06, ``make fix-eco``, 14.3%, 0.682 of 4.773 mW) cell by
cell. Of the 55 uW more, the registers gave 14 uW: ``time_high``, 52 flops
where 2.1 had 28, clocked every 16 cycles (+5.5 uW, and +4.5 uW in its
gate's tree), and the multiplier's operand and high product, 24 bits wider
each, clocked in every cycle of the open control gate (+6.2 uW). The output
gate's tree read 9 uW more with the same 418 flops, which is the layout's
spread. Core time's bits 55:32 now change on a gate of their own at the
carry out of bit 31, and the multiplier is clocked only in its load and
step cycles, which took idle from 0.738 to 0.707 mW. The 13% aim stays
missed.

The first release build, of rel22-3's commit, failed the sign-off's
clocks check at the typical corner, and lay1, a rebuild of rel22-3 on the
next machine, gave the same slack and the same lines::

    FAIL  clocks       20 of 22 items passed, 273 s
            fail slew/func/tt_025C_1v80: 159.04 ps (at most 150),
            u_input/u_fifo/u_ain_release_read/stages[0]$_DFF_P_/CLK; 13 of 6181 pins over

All 13 pins are on the ungated clock net, which one clkbuf_8 drives beside
the root gates. In 2.1 that net spanned 72 x 55 um with 15 loads. In
rel22-3 the new gate of core time's top bits hung on it too, from the
timer's own box, which the flow leaves where placement puts it. The net
grew to 119 x 93 um (0.089 pF), and the edge at the buffer's output, and
so at every pin, was 0.160 ns at tt. A clkbuf_16 in its place would give
0.106 ns, but it costs idle power on a net that switches on every cycle.
The gate's own side switches once in 2^32 cycles, so the gate now joins
the always-on registers beside the root gates (``GATHER_EXCLUDE`` in
``flow/config_cts.mk`` leaves it out), and the long wire is on its gated
side. In lay2 the worst clock pin reads 142.4 ps at tt, with 0 of 6,181
pins over, and the start of the timer's port-skew delay chain, at the
timer's box, is still on the net (114 x 82 um, 0.079 pF).

The release build of lay2's commit (8eb6699) passed every check of the
sign-off but one, the project's closure aim on clock pins::

    FAIL  goals        5 of 6 items passed, 0 s
            fail clock_slew_ps: 142.44 (at most 140)
    SIGNOFF FAIL asrc (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

The aim stays as it is. All pins near it were on the ungated net, so its
buffer is now a clkbuf_16 (``CLOCK_FREE_CELL``). In lay3 the net's edge is
96 ps and the worst clock pin 118.1 ps, on a leaf of the interpolator. The
ungated registers now arrive earlier, which took the port skew of
``clk_core`` at ss from 0.375 to 0.153 ns. The price is 16 uW of idle
power (0.704 to 0.720 mW, 14.6% to 14.8% of full load): 8 uW in the
clock network, 8 uW in combinational cells and 1 uW in registers, by
``make check-power``. The combinational share was not traced to cells.

The same release build found one fault of the project's own checks.
``make fix-bench-release-2-1`` failed to compile the fix bench on 2.1's
RTL, because the bench's deposits of core time named ``time_top``, which
2.1 does not have. Under ``FIX_BENCH_CORE_TIME_32``, which that target
sets, the deposits move 2.1's 32-bit core time, and all 11 runs fail on
2.1 by their own checks again.

The slowest setup path of rel22-3 is the reference pulse into the 56-bit
capture of core time, a port path with 0.2 ns to spare; the flow's own
report showed a recovery path of R17's clear 0.65 ns short, which the
sign-off, with the propagated capture clock, times at +2.75 ns.

Port function against release 1.0
---------------------------------

``make check-port-trace`` compares the port traces of the twelve bench
runs with release 1.0's RTL. On 2.2, ten runs differ first in a read of the
loop's registers (INCR, LOOP_ERROR) and ``test=idle`` in a frame tick. With
``fix_item4`` (R28) taken out of a copy of the RTL, the ten equal release
1.0's again, and with ``fix_item3`` (R27) taken out, ``test=idle`` does.
``tests/port_trace_listed.tsv`` lists the eleven with those faults, and the
check now requires each listed run to differ and its faults to explain the
difference. Its fault target also lists ``test=idle`` with R28's fault,
and the check fails there.

Release build
-------------

The release build is a fresh clone of commit a9b2318 with an empty
``build/``, built by ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff``. Both exited 0. Its routed DEF is byte for byte that of
lay3. The excerpts of its log are in
``runs/2026-12-23_release_2_2_signoff.txt``::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       14 of 14 items passed, 107 s
    SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Release build of 2.2 against that of 2.1
   :header-rows: 1

   * - Figure
     - 2.1 (b2f7952)
     - 2.2 (a9b2318)
   * - setup at ss, hold at ff
     - +0.402 ns, +0.106 ns
     - +0.283 ns, +0.144 ns
   * - worst clock pin at tt, port skew of ``clk_core`` at ss
     - 129.2 ps, 0.249 ns
     - 118.1 ps, 0.153 ns
   * - clock-network pins over 0.40 ns (``make check-clock-slew``)
     - 0 of 8,085
     - 0 of 8,287, slowest 0.387 ns at ss
   * - idle standard-cell power
     - 14.3% (0.682 of 4.773 mW)
     - 14.8% (0.720 of 4.864 mW)
   * - synthesized cells, flops of the routed netlist, cell area
     - 28,579, 6,083, 492,880 um2
     - 29,600, 6,181, 507,046 um2
   * - static IR drop, VDD
     - 0.193%
     - 0.193%
   * - coverage (all benches), mutants (all, control)
     - 98.9% and 98.2%, 90% and 100%
     - 98.7% and 98.0%, 86.7% and 100%

The project checks all passed: the fix bench (20 runs on the RTL, 18 on
each netlist), 11 of 11 runs of 2.2's fixes failing on 2.1's RTL, the port
trace (1 identical, 11 listed and explained), the step response (1,050 of
1,050, and 520 of 1,050 with 2.1's filter), the reset and slave-read
benches, scan, X propagation, gating (99.4% of 6,181 flops), power, the
spare check (566 cells in 13 islands, none used), the clock-route report
(0 faults on 18 root and 8 port-skew nets, and every fault copy flagged)
and the scan-enable timing. ``make handoff`` wrote the views with 354
ports in each and read all 12 SDCs alone.

What is open
------------

- Idle power misses the 13% aim, at 14.8%. Of the 38 uW more than 2.1,
  16 uW pay for the clkbuf_16 on the ungated net.
- The slowest clock-network pin at ss reads 0.387 ns, 13 ps under the
  grade's 0.40 ns, where 1.1 to 1.3 had 0.357 ns.
- The sign-off's rtl check rests 60 of 19,045 compare points, the phase
  loop's correction register, on 20,000 random cycles instead of a proof.
- The release bars (``signoff run ... --release``) were not run. Mutants
  of the design's own bench alone reach 83.3% there, and
  ``signoff/pending`` keeps the clock-transition tool row.
- Mutant survivors 21 (proved equal by ``make check-mutant-proof``), 22
  and 24 (a root gate's enable and SRAM 7's select held on, which change
  power only) and 28 (bit 32 of the reference capture, reached only after
  2^32 cycles) have no test that kills them.
- R27: the part of a correction above the quarter-turn limit is dropped
  until the next pulse edge, and a FRAME_STEP beyond 192 kHz can still
  give a frame that 4 lanes cannot finish, with no ``out_last`` check of
  that case.
- R26: after a long stay PLAY comes about 74 input frames after
  CTRL.enable at 192 kHz in and 44.1 kHz out. No run measures whether
  the frame that wakes the stream counts among the 17 stamped frames.
- R30: ``rst_ain_n`` alone keeps the last stamp. R25: T16 measured across
  a stop can be up to 9.4% off. R19 counts a dropped frame as complete
  with the old SRAM word, and R17 clears two registers asynchronously
  from a configuration bit.
- Bench gaps: ``i1_early_channel0`` does not check INPUT_PERIOD's value,
  the ``i6`` runs check only that LOOP_ERROR is known and repeatable,
  ``i7_enable_cut`` does not cover a stamp younger than 10 cycles, and the
  bench's wait for a quiet input can race with a late sample, which
  ``r16_long_stop`` and ``r19_overflow_last`` could meet.
- ``scripts/loop_step.py`` is not co-simulated with the RTL, and the
  reference model wraps the stamp age at 16 bits where the RTL saturates.
- The two reads of ``filter_enable`` and the state update in the ratio
  loop were noted during the fixes and not verified by a run.
- The ``gclk_input`` port of ``asrc_stream_control`` is now unused.
- The spare plan is 2.0's: no spare flop on the correction or control
  gate, and no island on the free clock.
