Better tests for the five surviving mutants
===========================================

The mutant check of the third whole sign-off (route-21) passed its bars but
left five survivors, two of them in the control draw::

    all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)
    survivor 19 (all): rtl/asrc_interpolator.sv:150: bit 8 of 'assign total = phase_sum_held + {phase_carry_held, 1'b0}' inverted ... (Yosys's $add, pin A, bit 8 of 28)
    survivor 20 (all): rtl/asrc.sv:145: frame_pass stuck at 1
    survivor 23 (all): rtl/asrc_sram.sv:14: '!select' stuck at 0 at pin csb0 of u_history.gen_sram[7].u_sram.u_macro
    survivor 92 (control): rtl/asrc_output_stage.sv:103: u_output.first_slot inverted in 'first_slot && !waiting', in the logic of u_output.frame_take
    survivor 93 (control): rtl/asrc_stream_control.sv:90: u_control.u_stream.idle_count[12] stuck at 0 in 'idle_count + 16'd1' ...

The sign-off's own proofs of these five reached no verdict (their logs are
empty or stop in mid-search). We looked at each mutant against the specification, added a test
where the ports can show it, and a proof or a separate check where they
cannot. The RTL was not changed. Each new check was seen to fail once on a
scratch copy of the RTL with the mutation applied by hand
(build/h_bench/rtlNN), and to pass on rtl/.

Idle count past 4,096 frames (93)
---------------------------------

Every run used ``IDLE_FRAMES`` of 1,024 or less, so the idle count never
reached bit 12. The idle run now goes on after its power window: one
channel-0 sample wakes the block, ``IDLE_FRAMES`` is set to 4,100, and
``STATUS`` must read IDLE from exactly the frame whose tick brings the count
since the sample to 4,100, and not before. At 192 kHz that is 1.6 million
cycles, some 20 s of simulation, so most of the count runs with
``FRAME_STEP`` at 0x40000000 (a tick every 4 cycles) and only the last 30 or
so frames run at 192 kHz, where every frame's state is read. Such short
frames are beyond the supported output rates. We rely only on what the
specification gives for any ``FRAME_STEP`` (the frame timer's ticks, and the
idle detector counting them), and those frames carry no beats to judge.

Frame take on the first slot (92)
---------------------------------

``frame_take`` only loads ``out_time``. The mutant loads it in every cycle
that is neither the first slot nor waiting, and that gives the same value
except when beats wait through cycles 64 to 69, where ``frame_time`` changes,
and the last one leaves in cycle 70 itself. The backpressure run now holds
channel 15 of a frame on the port until ``out_ready`` returns in cycle 70 of
the next frame, and then in cycle 71. In the first case the next frame must
be sent whole, on schedule, with one ``out_time`` that differs from the frame
before, and ``STICKY.frame_dropped`` stays clear. In the second it must be
dropped whole, with the sticky bit set. Note that this reads "beats of the
previous frame are still waiting" in *Fulda-ASRC interface*, Output frames,
as not covering a beat that is taken in cycle 70, which is what the RTL does.
The interface text could say so.

SRAMs and root gates in idle (20, 23)
-------------------------------------

Both mutants change nothing at the ports: 20 holds the array and coefficient
gates open, 23 selects history SRAM 7 for good. The specification says that
in idle the SRAMs are deselected and their clocks stop, so we wrote a watch
bound to the SRAM macro model (tb/asrc_tb_sram_watch.sv) that fails the idle
run when any SRAM is clocked or has ``csb0`` low while the bench holds the
block idle, in both idle stretches of the run. The sign-off's design check
refuses it as part of the bench::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/asrc_tb_sram_watch.sv:34 bind sky130_sram_2kbyte_1rw1r_32x512_8

So the watch is not among design.json's bench files, and tests/idle_srams.sh
runs the idle run with it through the simulator wrapper of tools/ (3 s, four
states). The two mutants therefore still survive in the sign-off's count.

Interpolator sum bit (19)
-------------------------

The sign-off's mutated netlist shows which add the mutation sits on. It is
operand A of the last add in the statement, the sum of all four rows, in
front of ``CORRECTION``::

    assign _3376_ = { _3375_[27:9], _2912_, _3375_[7:0] } + 27'h5560800;
    assign _2912_ = _3375_[8] ^ _3057_[19];

The low 12 bits of ``CORRECTION`` are 0x800, so the carry into bit 12 is bit
11 of that sum alone, and bits 27:12, the only ones kept, never change. The
mutant equals the design. tests/interpolator_mutant_proof.sh applies it to a
scratch copy of the interpolator and proves it equal with Yosys's equivalence
passes (3,906 of 3,906 pairs proven). As a control the script applies the
same inversion to ``phase_sum_held`` alone, which must fail the proof (16
unproven pairs, the bits of ``coefficient``). That control is a real fault,
caught by the workload run::

    ERROR at 1711830.537 ns: tick 82 channel 0: got 5166813, model 5166435 (read pointer 64, p 23, f 906)

As a cross-check, the team's equivalence checker proved the reference of
the original and the reference of the mutant each equal to the synthesized
netlist of the mutant (EQUIVALENT, mode replace), and found the control's
netlist not equal to the original (NOT-EQUIVALENT). That was run by hand in
build/h_bench/eq, since a script that names the checker belongs in tools/.

Failing on bad input
--------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Scratch change
     - Check
     - First error
   * - 93
     - ``(idle_count + 16'd1) & 16'hEFFF``
     - idle run
     - state STOPPED 4100 ticks after the last sample, IDLE_FRAMES 4100
   * - 92
     - ``frame_take = !first_slot && !waiting``
     - backpressure run
     - out_time changes within the frame of tick 124
   * - 20
     - ``frame_pass = 1'b1``
     - tests/idle_srams.sh
     - gen_sram[0].u_sram.u_macro.u_idle_watch: SRAM clocked in idle (all ten SRAMs)
   * - 23
     - SRAM 7's select held high
     - tests/idle_srams.sh
     - gen_sram[7].u_sram.u_macro.u_idle_watch: SRAM selected in idle (csb0 0)
   * - 19 (control)
     - bit 8 of ``phase_sum_held`` inverted
     - proof script, workload run
     - 16 unproven pairs; tick 82 channel 0 mismatch

Results
-------

``signoff run signoff/asrc.toml --only bench,mutants,coverage -j 4 --out
build/h_bench/final`` on commit 00ae55b passed all twelve runs, coverage and
mutants. The sign-off's mutant draw is fixed, so the same five were drawn.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Route-21 sign-off
     - Now, sign-off
     - Now, project checks
   * - 19
     - survived
     - survived
     - proved equal to the design
   * - 20
     - survived
     - survived
     - caught by tests/idle_srams.sh
   * - 23
     - survived
     - survived
     - caught by tests/idle_srams.sh
   * - 92
     - survived
     - caught (backpressure)
     -
   * - 93
     - survived
     - caught (idle)
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-21 sign-off
     - Now
   * - mutants, all draw
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants, control draw
     - 18 of 20 (90%)
     - 20 of 20 (100%)
   * - line coverage
     - 883 of 899 (98.22%)
     - 885 of 899 (98.44%)
   * - branch coverage
     - 462 of 482 (95.85%)
     - 464 of 482 (96.27%)

Run by run on one thread, the idle run went from 1.07 s to 1.37 s and the
backpressure run stayed at 1.00 s. The longest run is still restart (2.46 s),
and the twelve take about 17 s together. ``--only gatesim -j 4`` on the
synthesized and final netlists then in build/asrc passed 24 of 24 items, with
the idle run at 3.3 to 3.9 s on the netlists (rate_up takes about 6 s).

What stays open
---------------

* Mutants 19, 20 and 23 still count as survivors in the sign-off, which
  runs neither the proof nor the SRAM watch. tests/idle_srams.sh and
  tests/interpolator_mutant_proof.sh are not called from the Makefile or CI.
* The watch sees the array and coefficient gates through the SRAM clocks
  only. The history write path and the output gates have no observable pin,
  and no check holds them closed in idle.
* The long idle count depends on the frame timer and the idle detector
  counting ticks every 4 cycles. If the idle power rework changes that
  behaviour, the run needs another way to reach 4,100 frames.
* The cycle-70 boundary of a frame take is tested as the RTL behaves, ahead
  of an explicit statement in *Fulda-ASRC interface*.
