Idle bench and port trace check
===============================

The idle-power rework adds local clock gates behind the control and output
gates and hands the core time to its takers only in the cycles that load it.
None of that may change what the block does at its ports, cycle for cycle.
We added two things to hold it there, and ran both on the RTL of release 1.0
(commit 11e4259), which they must pass:

* an idle bench, ``tests/asrc_idle_tb.sv``, registered with the sign-off as
  an extra bench of ``asrc``. Its seven runs drive the block at the edges of
  idle and check it against the specification. It reuses the testbench
  package, its interface and the reference model, and adds a cycle model of
  the frame timer and the loop error formula of the specification.
* ``make check-port-trace``, which runs the twelve runs of the sign-off's
  bench on 1.0's RTL from git and on the working RTL, traces every port of
  the design, and compares the traces value by value.

Idle bench runs
---------------

The runs with 512-cycle frames (FRAME_STEP 0x00800000) start the timer
afresh with a core reset, so that every phase is a multiple of the step and
the timer model predicts each ``out_wck_strobe`` to the cycle. In every run
``ref_timecode`` and ``ref_ptp_time`` change in every cycle, so a capture
names its cycle, and one pulse ties the core time to the bench's cycle
count, from which ``out_time`` of every frame is predicted exactly.

.. list-table:: Runs of the idle bench on 1.0's RTL
   :header-rows: 1
   :widths: 14 46 12 10

   * - Run
     - Drives and checks
     - Simulated
     - Result
   * - ``test=idle_wake``
     - 192 kHz in, 176.4 kHz out. Channels 0 to 14 come eight clk_ain cycles
       apart, and channel 15 and the next channel 0 each 2 to 14 cycles
       after the sample before, so that samples arrive as the audio input
       and input gates close and in the cycles after. All 86 frames are
       captured, the 15 played frames match the model, STICKY stays clear,
       INPUT_PERIOD is within one cycle of 16 frames of the sender, and the
       loop error of 59 frames fits one stamp latency.
     - 655.8 us
     - pass
   * - ``test=idle_reference``
     - In idle with ``CTRL.ref_align``, 59 pulse edges: single edges from two
       cycles before a tick to 400 after it, two edges 2 to 9 cycles apart,
       edges on either side of a tick, an eight-cycle pulse, and a second
       edge from two cycles before to two after the tick that applies the
       first one's correction. The REF registers name the edge's cycle, and
       54 strobes fall where the timer model puts them.
     - 373.8 us
     - pass
   * - ``test=idle_resets``
     - Each reset alone in idle. ``ref_pulse`` is high as ``rst_core_n``
       ends. A read is offered in the first clk_cfg cycle after
       ``rst_core_n`` and during ``rst_cfg_n``. Channel 0 comes at chosen
       clk_ain edges after ``rst_core_n`` and ``rst_ain_n``. RO and RW
       values after each reset, the first strobe, and 32 strobes against
       the timer model through the step change of ``rst_cfg_n``.
     - 258.8 us
     - pass
   * - ``test=idle_registers``
     - One input frame, then idle. 29 status reads from eight cycles before
       a tick to 400 after it and 5 window words around ticks, each at the
       free slave's latency and with the value that the specification gives
       at its edge. TARGET_DELAY, LATENCY_NS, NS_PER_CYCLE and FRAME_STEP
       written in idle, with the loop error, ``out_time`` and 53 strobes
       after them.
     - 367.5 us
     - pass
   * - ``test=idle_resume``
     - Five input frames, some 68,000 cycles of idle, and the stream again at
       192 kHz. The state moves IDLE, STOPPED, LOCKING on the ticks the
       specification gives, the MAC pass comes back with the first frame
       after STOPPED is read, the 9 played frames match the model, and 279
       presentation times and the stamps of 53 frames are checked.
     - 1,590.9 us
     - pass
   * - ``test=idle_hold``
     - A stream locked at 192 kHz + 400 ppm stops, and the block idles for
       some 190 frames at 192 kHz, then for 5,007 frames of four cycles each.
       The increment, FRAME_POS, WRITE_FRAME and INPUT_PERIOD hold,
       FRAME_COUNT counts every tick, and the loop error follows the read
       position down to its saturation at -128 frames.
     - 1,478.7 us
     - pass
   * - ``test=test_mode``
     - ``clk_cfg_out`` equals ``clk_core`` in 128 half cycles with
       ``test_mode`` high. That is the only port behaviour that the
       specification gives for ``test_mode``, since scan shift belongs to
       the scan check.
     - 1.7 us
     - pass

The seven runs simulate 4.73 ms together. In the sign-off's coverage build
(``signoff run signoff/asrc.toml --only coverage``) they took 8.3 s of wall
time together, and 9.2 s one after another in a plain Verilator build of
ours. With the idle bench, coverage went from 885 to 887 of 899 lines
(98.67%) and from 464 to 472 of 482 branches (97.93%).

The four-cycle frames of the burst in ``test=idle_hold`` lie outside the
supported output rates, like the long idle count of ``test=idle``. The
burst relies only on the timer and the counts of ticks, which the
specification gives for any FRAME_STEP.

Readings of the specification
-----------------------------

Where the specification leaves a cycle open, 1.0 did the following, and
the bench now holds the block to it:

* The timer's phase is 0 in the tick cycle, three cycles ahead of the
  strobe, when the step divides 2^32. A register write counts from the add
  of the cycle that starts at its handshake edge, and the configuration
  reset's values count from the cycle that starts at the third clk_cfg edge
  after the fall.
* The phase error of a pulse edge in cycle a is formed two cycles later. It
  is measured net of the correction of a tick in cycle a or a + 1, and it is
  applied at the first tick from cycle a + 2 on. The interface states the
  first part for an edge in the tick cycle or the cycle after. The second
  part means that an edge one cycle before a tick waits for the tick after
  that one. An edge in cycle 5,770, one cycle before the tick of 5,771,
  with an error of +5 steps gave frames of 512 and then 507 cycles, while
  an edge two cycles before its tick (4,229 and 4,231, -4 steps) gave a
  516-cycle frame at once. We read "the next tick" as the first tick after
  the error is formed from the captures. The interface could say so.
* STATUS shows the state that the next frame runs in. The frame whose
  STATUS first reads IDLE still runs its MAC pass and advances FRAME_POS,
  and after idle the frame that first reads STOPPED runs none.
* The read position advances at every tick in idle too, and LOOP_ERROR
  follows it.
* After ``rst_ain_n``, channel 0 alone at the second clk_ain edge is dropped
  and the block stays idle. Channels that follow it enter the FIFO and are
  dropped by the capture, and they wake the block.
* After idle, the input frame stamped before the tick that enters STOPPED
  does not count among the 17. The 17th after that tick was taken in cycle
  93,659 and LOCKING came at the tick of 94,002. The tick before, in cycle
  93,577, already followed the 16th.
* After ``rst_core_n`` the first strobe comes 515 cycles after the first
  cycle out of reset, and a read offered during ``rst_cfg_n`` is taken at
  the fourth ``clk_cfg_out`` edge after the rise, the ready signals having
  risen at the third.

No run failed on 1.0's RTL, so we found no fault. The second item is a gap
in the text rather than a fault.

Faults the idle bench catches
-----------------------------

Each fault below is a shell around a scratch copy of the RTL that changes
only what crosses the ports (build/idle_faults, not kept). The runs named
pass on the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Scratch change
     - Run
     - First error
   * - ``ref_pulse`` one clk_core cycle late
     - ``test=idle_reference``
     - edge at tick offset -2: REF_TIMECODE 0xc0de0a88, the value of cycle
       2695 is 0xc0de0a87 (of cycle 2696)
   * - ``ref_pulse`` one clk_core cycle late
     - ``test=idle_resets``
     - pulse after the core reset: REF_CORE_TIME 0x00000268, 1 cycles from
       the edge in cycle 3559; out_time 7906 ns off
   * - a sample dropped when it follows the one before by two clk_ain cycles
     - ``test=idle_wake``
     - no frame played within 220 frames
   * - channel 0 taken one clk_ain cycle late when it follows the sample
       before by four cycles or less
     - ``test=idle_wake``
     - tick 60: LOOP_ERROR 15937, stamp of input frame 27 (gap 2 before its
       channel 0) gives 144732 to 144859, -3.00 cycles off; INPUT_PERIOD
       6253 against 6250.14
   * - ``cfg_arvalid`` held back one clk_cfg cycle after 200 quiet ones
     - ``test=idle_registers``
     - read at tick offset -6: access to 0x0050 offered in clk_cfg cycle n
       (clk_core cycle 5759): ready in n+2 and the response from n+3,
       expected n+1 and n+2

Port trace check
----------------

``tests/port_trace.sh`` takes every file that 1.0's own design.json lists
from git, builds the locked bench twice with Verilator, once with those
files and once with the working RTL, inside a top of its own
(``tests/asrc_port_trace.sv``) that traces the 40 ports of the design
instance and nothing else. It runs the twelve runs of design.json on both,
four at a time, and compares each pair of traces at every time step, so at
every edge of both clocks. Byte-equal traces pass at once, and others are
walked port by port by ``tests/port_trace_compare.py``, which names the
first port that differs, its time and both values (9.3 s for the 407,303
time steps of the workload run). A run that does not end BENCH PASS on
either side, a missing or empty trace or a failed build fails the check.

``make check-port-trace`` took 71 s (53 s for the two builds side by side,
18 s for the runs and comparisons) and found all twelve runs identical byte
for byte, as they must be while the working RTL is 1.0's::

    pass test=workload,limit_ns=3000000: identical (407303 time steps, byte for byte)
    ...
    port trace check: 12 runs identical, 0 failed, 71 s

``make check-port-trace-fault`` inverts ``out_chan[0]`` in cycle 0 of every
frame, where ``out_valid`` is low, in a scratch copy. The bench passes it,
the traces do not, and the target passes only when the check fails on
``out_chan`` (55 s, the registers run alone)::

    FAIL test=registers,limit_ns=500000; first difference: out_chan at 18819.529 ns (time step 3749): release 0x0, working 0x1

With ``out_valid`` one cycle late instead, the bench itself fails and the
check says so::

    FAIL test=registers,limit_ns=500000; the working run does not end BENCH PASS (last line 'BENCH FAIL: 26 errors in test registers', ...)

What stays open
---------------

* The sign-off runs the idle bench for coverage and mutants only, on the
  RTL. It does not run it on the netlists, nor at a release.
* The port trace check covers the twelve runs of design.json. The idle
  bench's runs are not traced.
* The half-frame limit of a correction and PHASE_SLEW are not reached in
  idle, where the errors stay below twelve steps.
* The mutant check was not run with the idle bench.
