Release 2.3: the ratio loop takes out a start-up increment (R32)
================================================================

Simulation of release 2.2's RTL through its ports found one more fault of
function, R32. At the reset LOOP_GAIN and LOOP_SLEW, a stream whose
start-up increment is a few percent off stays muted in LOCKING for good.
Such an increment comes from a ``T16`` window that runs on across a short
pause of the input, up to 9.4% off. The fix changes one register's
load condition in the ratio loop, so release 2.3 is a new base-layer build
from ``rtl/``, laid out once. The verdict of the release build is in
`Release build`_.

The fault on release 2.2
------------------------

Since R28 the integrator holds in every frame whose step the slew limit
cuts. In LOCKING the error grows by the increment's error in every frame,
so the proportional term moves much faster than the slew limit allows and
the step is cut in nearly every frame. The integrator keeps the start-up
value. The proportional term alone can move the increment by at most
2^(1 - KP) before ``|e|`` reaches 2 frames and the re-centring takes the
term back, 3.1% at KP 6. A larger start-up error is never taken out.

``test=r32_start_late_frame`` of the fix bench was written from the
documents and the fault's rule, apart from the fix: 192 kHz in and out, the
reset loop settings, input frame 6 half a period late, so ``T16`` reads
6,445 cycles and the start-up ``INCR`` is 0x0F84124C165, 3.0% low. It must
reach PLAY within 8,000 output frames, keep ``|e|`` under one frame for
2,000 PLAY frames and then stay locked for 400. ``make
fix-bench-release-2-2`` runs it on 2.2's RTL (``rtl/`` of a9b2318) and
requires it to fail by its own checks::

    rtl r32_start_late_frame: fails as it must: 1 failures, the first at cycle 3142336:
      8000 output frames after a start with INCR 0x0f84124c165, 3.02% below the input's
      ratio: STATUS 0x00000011 (LOCKING, muted), LOOP_ERROR 0x014963c1 (1.2867 frames),
      INCR 0x0fc69da3add (0.985990, 0.969744 to 0.986799 since the start), 63 re-centrings

``test=r32_start_late_frame_lanes4`` fails the same way on a copy of the
RTL with ``LANES`` = 4. On release 2.1's RTL both reach PLAY after 2,483
frames and then fail, with ``|e|`` past one frame in frame 111 of PLAY, as
2.1's integrator winds up.

The issue's second case, clk_ain stopped for 50,000 to 250,000 cycles in a
48 kHz frame, was not reproduced. ``test=r32_clock_stop_restart`` holds
clk_ain for 100,000 cycles with channel 7 on the port. The stop is a gap,
so the next ``T16`` spans 16 whole periods (25,000 or 25,001 cycles) and
the stream plays again 162 frames after the restart, on 2.2 as well. Stops
at channels 0, 2, 3, 7, 12, 13 and 15, the clock held high, and a sender
that restarts its frame or keeps its own time grid gave the same. The run
stays in the sign-off's fix bench as a check of the restart, and is not
among the runs that must fail on 2.2.

The fix
-------

A re-centring clears the error, and with it the proportional term. The
frame that re-centres now sets the integrator to the increment that it
ends with, so that term's share stays in the loop, and the next cycle goes
on from there. In FILL and PLAY there is no re-centring, so the filter
there, and R28's step response, are those of 2.2. The RTL change is one
term on the integrator's load (``recentre`` into ``asrc_ratio_loop``). The
reference model's ``loop_step`` takes the re-centring as an argument.
``tests/faults/fix_r32.patch`` takes the fix out, and the sign-off's
faults check requires ``test=r32_start_late_frame`` to fail with it;
``fix_item4.patch`` keeps the re-centring.

Two other rules were tried first, in a scratch copy of the filter that is
not in the tree, and dropped. Letting the integrator move towards the new
increment in a cut frame while ``|e|`` grows takes out every start-up
error, but it turns on the sign of the error's change, and with 0.003
frame of noise on the error, about the stamp jitter at 192 kHz, 1,655 of
the 10,500 step runs no longer settled. Setting the integrator to the
increment in such frames fails the step at KP 4, KI 20, LOOP_SLEW 2^30
even without noise. The re-centring is free of noise: it happens only at
2 frames of error.

``scripts/loop_step.py`` now runs a start case besides the step: start-up
increments 1% to 9.4% off either way, at the five ratios and the 1,050
settings of the supported range, in LOCKING with the re-centring and the
16-frame lock, then in FILL and PLAY. ``make check-loop-step`` on the
release build:

.. code-block:: text

   step: 1050 of 1050 settings recover: overshoot at most 0.956 frame, |e| under LOCK_TOL from frame 16146 at the latest
   step, reset settings: recover, max |e| 1.000, overshoot 0.410, settled from frame 1386
   start: 1050 of 1050 settings lock from every start-up increment; the latest lock at frame 1700443
     (KP 8, KI 10, LOOP_SLEW 0x00040000, ratio 4.3537, -9.4%, the slew limit alone needs 1716526),
     |e| after the lock at most 32.003 frames
   start, reset settings: lock, at ratio 1 by frame 7381, at any ratio by frame 27304, |e| after the lock at most 0.690 frames

2.2's filter fails the start at the reset settings (no lock within 40,000
frames), and 2.1's filter fails the step, as the check requires. With the
fix, ``test=r32_start_late_frame`` reaches PLAY 2,550 frames after the
start, where the slew limit alone needs 1,983.

The first draft of the run required the lock to hold from the first PLAY
frame, and the fixed RTL failed it in frame 35 of PLAY, with ``|e|`` of
0.0626 frame and ``INCR`` 1.0019. The 16-frame lock can come while the
error crosses zero with the increment still moving, and the error then
swings as after a step of the writer position, to about 0.46 frame here.
The run now allows 2,000 PLAY frames with ``|e|`` under one frame (the
specification's swing after a step is at most 0.96 frame) before the 400
locked frames. Over the range the swing after a lock is up to 0.69 frame
at the reset settings and up to 32 frames at LOOP_SLEW 2^18, where a
``TARGET_DELAY`` below it can lose the window after a start.

Layouts and closure
-------------------

The flow is 2.2's but for the port-skew step. Each layout took 3 to 5
minutes to GDS at four threads and was judged by ``signoff run --only
clocks,slack,electrical``, ``make check-clock-slew`` and ``make
check-power``:

.. list-table:: Layouts of release 2.3's RTL
   :header-rows: 1

   * - Run
     - Flow
     - Setup at ss, hold at ff
     - Clock pin at tt, port skew at ss
     - Clock-network pins over 0.40 ns
     - Idle power
   * - rel23-1
     - 2.2's
     - +0.382, +0.073 ns
     - 135.9 ps, 0.227 ns
     - 12 at ss, worst 0.466 ns
     - 14.9% (0.740 of 4.976 mW)
   * - rel23-2
     - taps' nets and wide early groups get strong drivers
     - +0.369, +0.070 ns
     - 127.9 ps, 0.256 ns
     - 0
     - 15.0% (0.744 of 4.960 mW), at the limit
   * - rel23-3
     - delay cells may pass the mean by half the window
     - +0.439, +0.118 ns
     - 127.7 ps, 0.238 ns
     - 0, slowest 0.370 ns at ss
     - 14.8% (0.732 of 4.949 mW)

rel23-1 failed ``make check-clock-slew`` at ss::

    OVER 0.466 ns clkbuf_9_1_0__1267_/A
    FAIL: clock-network transitions over 0.40 ns at ss_100C_1v60

Both nets, ``clknet_8_0_0`` and ``clknet_8_1_0`` of the MAC array's tree,
are clkbuf_8 nets to which three single history-queue registers each had
climbed behind taps of their own, 100 to 450 um away. The step made a
net's driver stronger only when it also built hubs, above six taps. A
what-if on rel23-1 with a clkbuf_16 gave 0.286 ns, so every net that
taps climb to now takes the strongest cell of its kind. The worst clock
pin against the 140 ps aim, 135.9 ps, was an early group of three
reference captures 159 um apart behind a clkbuf_4. Such a group now takes
a clkbuf_16 when its half perimeter is over 100 um.

rel23-2 put idle power at the limit. Cell by cell against 2.2's release
build (``make power-breakdown``), the tree of the ungated registers drew
11.8 uW more, the timer's always-on registers 3.7, the trunk 3.5 and the
rest about 5. The MAC array's tree had come out 0.4 ns longer in the clock
tree stage (2.99 to 3.37 ns where 2.2 had 2.60 to 2.91, 522 buffers where
it had 459), which moved the mean clock arrival from 4.02 to 4.31 ns. The
always-on group's delay chain then needed two more clkbuf_2 (6.7 uW in
idle), because the step took only cells that left a group short of the
mean. A cell may now carry a group's latest register up to half the
window past it, and rel23-3 took 178 port-skew cells instead of 208. The
change of the tree itself comes from the new synthesis and placement
(29,476 cells where 2.2 had 29,600), and no setting of the tree builder
was changed.

Release build
-------------

A fresh clone of commit 8518b18 with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``. The routed DEF is
rel23-3's byte for byte. The sign-off ended::

    SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, record

so 2.3 is signed off. The project checks of the same command exited 2 on
two of them, ``make check-spares`` and ``make clock-route-report`` (`What is
open`_); every other one passed. ``make handoff`` exited 0. Excerpts are in
``runs/2026-12-24_release_2_3_signoff.txt`` and the clock-route report in
``runs/2026-12-24_release_2_3_clock_route_report.txt``.

.. list-table:: Release builds of 2.2 (a9b2318) and 2.3 (8518b18)
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.3
   * - Setup at ss, hold at ff, scan shift setup at ss
     - +0.283, +0.144, +4.508 ns
     - +0.439, +0.118, +4.765 ns
   * - Worst clock pin at tt, port skew of clk_core at ss
     - 118.1 ps, 0.153 ns
     - 127.7 ps, 0.238 ns
   * - Clock-network pins over 0.40 ns, slowest at ss
     - 0 of 8,287, 0.387 ns
     - 0 of 8,585, 0.370 ns
   * - Idle standard-cell power
     - 14.8% (0.720 of 4.864 mW)
     - 14.8% (0.732 of 4.949 mW)
   * - Clock-route faults, spare faults
     - 0, 0
     - 4 on ``clock_free18365``, 1 (island lane4)
   * - Synthesized cells, logic cells placed
     - 29,600, 29,545
     - 29,476, 29,421
   * - Fix bench on the RTL, on each netlist
     - 20 of 20, 18 of 18
     - 23 of 23, 20 of 20
   * - Coverage (all benches), mutants (all, control)
     - 98.7%, 98.0%; 86.7%, 100%
     - 98.7%, 98.0%; 90.0%, 100%

``make fix-bench-release-2-1`` failed all 11 runs of 2.2's fixes on 2.1's
RTL by their own checks, and ``make fix-bench-release-2-2`` both R32 start
runs on 2.2's. The port trace check found 1 run identical to release 1.0
and 11 differing as listed, all explained by R27 and R28. The sign-off's
faults check passed 15 of 15, ``fix_r32`` among them. The mutant check
now classes mutant 21 as equivalent, where 2.2's left it a survivor that
``make check-mutant-proof`` proves equal; the survivors are 22, 24 and 28.

What is open
------------

- ``make check-spares``: island lane4 stands 433.4 um from lane 4's logic
  against the plan's 400 um. ``flow/spares.tcl`` places each island at the
  free box nearest the logic's centre in a trial placement. For lane 4,
  whose logic sits among the SRAMs, that box was 370 um to the west edge,
  and the final placement moved the logic 63 um east. Two rules were tried
  on the same RTL: taking, of the boxes within a tenth of the nearest
  distance, the one nearest the core's centre, which still chose the west
  box for lane 4; and the same within a fifth, which put lane 1, the
  output island, the interpolator island and lanes 0 and 4 past their
  limits at the trial placement. Neither was kept. A rule that follows the
  logic's drift, or an island moved after the final placement, is left
  open.
- ``make clock-route-report``: ``clock_free18365`` comes within 0.441 to
  0.466 um, and at one corner 0 um, of supply or other unnamed metal on
  met3 at (1777.5, 1031.2), against the rule's 0.60 um. The place is the
  net's access to ``port_skew_delay_25953``, the head of the always-on
  group's delay chain, which the new delay-cell choice put there. The
  clearance step moves signal nets only and logs faults against supplies.
  DRC and LVS are clean. rel23-3 was not run through the report before the
  release build, so the fault was found there.
- ``test=r32_clock_stop_restart`` does not reproduce the issue's second
  case (see `The fault on release 2.2`_).
- The lock can come at a zero crossing of the error, and the swing after
  it reaches 32 frames at LOOP_SLEW 2^18, where a TARGET_DELAY below that
  can lose the window after a start. No bench run covers a start at the
  slow settings; ``make check-loop-step`` runs the filter alone.
- ``scripts/loop_step.py`` is not co-simulated with the RTL; the fix bench
  runs cover the reset settings only.
- The two rules dropped for the fix were judged in a scratch copy of the
  filter that is not in the tree.
