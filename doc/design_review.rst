Fulda-ASRC design review
========================

The plan was reviewed before any design work, by reading it against the
requirements and working concrete cases through it. A second reading of the
plan raised five more cases (S1 to S5). Each change of the architecture
since then had a review of its own, in the sections below: the idle change
of release 1.1, the reset patch of release 1.3, the one-pass build with
spare cells of release 2.0, the metal-only fixes of release 2.1 and the
base-layer build of release 2.2. Each row gives the failing case, its severity,
the fix that the specification now carries, and the test or run in this
repository that covers it. Bench runs are named by their plusargs
(``test=NAME``). Every bench run named in the first table, with the longer
idle and backpressure runs, passed on the RTL in the sign-off's bench check
of release 1.0's build (commit 4bc1f8a, route-36), and in its gate-level
check (24 items) on the synthesized netlist and on the routed netlist of
that build. Release 2.0 changes no function, so those runs must pass on its
build too (release build of ee908ae: bench 16 of 16 items and gate-level check 24 of 24 items passed).
Where a run covers only part of a case, the row says which part.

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
     - ``test=idle`` writes and reads back all 1,024 words in IDLE, and the
       state and the MAC sequence number stay put. ``test=reset_core`` and
       ``test=registers`` cut window reads with ``rst_core_n`` alone (0, 1
       and 2 cycles after the handshake) and get SLVERR. No run cuts a
       window write.
   * - R2
     - Every flop is scanned, so the second stage of each reset synchronizer
       shifts chain data, and a 0 there resets its domain in mid-shift.
     - high
     - With ``test_mode`` high each synchronizer passes its reset port
       straight through, and the shift SDC holds the reset ports inactive.
     - the scan shift check of ``make check-scan`` on the routed netlist
       of the release build (ones, 0011 and 0101, 1,680 bits through each
       of the eight chains); the sign-off of the release build in the shift
       mode, with the reset ports held inactive (setup +4.370 ns, hold
       +0.137 ns)
   * - R3
     - Rotated coefficient banks are 416.5 um wide, which cuts off the west
       column, and their met4 supply stripes run parallel to the met5 straps.
     - high
     - The banks stand unrotated, C0 (R0) above C1 (MX), at the west end of
       the channel with the west column holding standard cells only.
     - the floorplan check in CI (orientations, halos, pin sides, chains)
       and the early sign-off of the placed design; the sign-off of the
       release build (macros and grid pass, static drop 0.19%)
   * - R4
     - Input and output at 48 kHz, the stream stops for one second. The read
       pointer runs on 128 places, so on restart the window straddles the
       writer and replays old audio.
     - medium
     - The output mutes as soon as the window reaches past the newest complete
       frame or the writer would overtake it. On restart the read position is
       re-centred while muted.
     - ``test=restart`` stops the stream for 24 frames and, later, for 60
       frames into idle, and restarts it; ``test=reset_core`` applies
       ``rst_core_n`` alone in mid-stream. Both check that no played frame
       holds input of an earlier stream. No run stops for a whole second,
       and presentation times after a restart are not checked (only
       ``test=reference`` checks them).
   * - R5
     - With taps 2m and 2m+1 in one word, tap 2m+1 at p = 31 needs phase 0 of
       the next word, so every odd tap is interpolated toward itself.
     - medium
     - A word holds taps t and t + 32, passes run 0, 32, 1, 33 and so on, bank
       E is addressed one word ahead at p = 31, and tap 63 takes zero.
     - ``test=phase31`` (frames at p = 31 with f below 256 and from 3,840,
       against the model)
   * - R6
     - Writer at 9, reader at 5, ``rst_core_n`` alone: the Gray read pointer
       jumps two bits at once and the reader later pops used entries again.
     - medium
     - The FIFO resets as one unit. Each side blocks the crossing before any
       pointer that the other side reads is cleared, and leaves the flush only
       when both resets have ended.
     - ``test=reset_core`` and ``test=reset_ain`` reset one side in the
       middle of an input frame. The frames captured after it equal those
       sent, or one fewer for the frame that meets the release, and the
       played samples match the model.
   * - R7
     - A one-cycle interpolator (bank select, 17-bit subtract, product and a
       29-bit add) needs about 12.6 ns at the slow corner against 10.3 ns.
     - medium
     - Two interpolator stages. The lane hands its product to the
       accumulator in carry-save form, so the frame stays at 143 cycles.
     - the sign-off of the release build (setup +0.350 ns at ss_100C_1v60
       with the aging derate); ``test=workload`` (143 cycles a frame)
   * - R8
     - 44.1 kHz in and 192 kHz out is a ratio of 0.2297, below the planned
       0.23, so the loop clamps and the history laps every 4.3 s.
     - medium
     - Supported ratios are 0.229 to 4.36.
     - ``test=rate_up`` (44.1 kHz + 1000 ppm in, 192 kHz out) and
       ``test=rate_down`` (192 kHz - 1000 ppm in, 44.1 kHz out), the ratio
       within 5 x 10^-4
   * - R9
     - Port-1 pins lie on the macros' top edges, which sit on the core
       boundary, so their tie-offs cannot be routed.
     - low
     - Each SRAM row is inset about 15 um from the core edge.
     - the floorplan check in CI; the routed DEF of the release build
       (rows 14.95 and 15.33 um inside the core); the sign-off of the
       release build (no opens, LVS clean)
   * - R10
     - Two banks of 512 words fill a 12-bit byte address space, leaving no
       room for registers.
     - low
     - 13-bit addresses, registers in the lower 4 KB, the window in the upper
       4 KB.
     - ``test=registers`` (registers and unmapped addresses from 0x000 to
       0xFFC, window words 0, 511, 512 and 1023 with byte strobes)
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
     - ``test=reset_ain``, ``test=reset_core`` and ``test=reset_cfg`` show
       the behaviour, but a fault inside a setup window cannot show in
       simulation. The crossings check of the release build's sign-off
       checks the structure only. Up to release 1.2 one register that the
       slave reads still cleared at once, the lock count behind
       ``STATUS.locked``. Release 1.3 resets it synchronously (row P2
       below), and ``make check-slave-reads`` checks the rule on the
       netlists.
   * - S2
     - The clk_cfg divider's toggle sits in the core domain, so
       ``rst_core_n`` alone stops clk_cfg during an AXI access, and no
       SLVERR can be returned.
     - high
     - The toggle is cleared only while both ``rst_core_n`` and
       ``rst_cfg_n`` are asserted, seen through a clk_core synchronizer. A
       reset of one domain alone leaves clk_cfg running at half rate.
     - ``test=reset_core`` and ``test=reset_cfg`` (the bench checks the
       period of ``clk_cfg_out`` at every edge); ``test=reset_core`` gets
       SLVERR for the window read once the core reset ends
   * - S3
     - The input returns at 192 kHz after running at 48 kHz. The output
       unmutes on a frame count before the held increment of 1.0 has moved
       toward 4.0, plays old frames, and mutes again.
     - medium
     - On a restart the increment is set from the measured input period
       while muted, the loop must lock before the read position is used, and
       the output plays only once the whole window holds new frames.
     - ``test=restart`` (restart at 144 kHz + 300 ppm after 192 kHz, the
       ratio within 5 x 10^-4)
   * - S4
     - A gap of 100 frames, shorter than the idle count: 8-bit pointers show
       a legal lag again once the read pointer has lapped, so old audio
       plays and the delay stays 3.25 ms too long.
     - medium
     - Frame indices are 16 bits wide, an invalid window latches the mute,
       and only the whole start sequence with its re-centring releases it.
     - ``test=restart`` (a 24-frame gap sets ``window_lost`` and stops
       the stream, and no old audio plays after it). The gap is shorter than
       the 100 frames of the case. ``test=idle`` now holds 4,099 frames
       without input short of idle (``IDLE_FRAMES`` 4,100, IDLE from
       exactly the 4,100th tick), but it starts from a single sample and not
       from a played stream, so no run shows old audio held back after a
       gap that long.
   * - S5
     - ``out_ready`` stays low for 500 cycles at 192 kHz, so frame n is still
       in the buffer when frame n + 1 is ready. No rule says what happens.
     - medium
     - The new frame is dropped whole, held beats stay stable, phase and
       time advance as usual, and ``STICKY.frame_dropped`` records it.
     - ``test=backpressure`` (a stall longer than a frame drops the next
       frame whole and sets ``frame_dropped``; the last beat of a frame held
       until cycle 70 of the next lets that frame go whole with its own
       presentation time, and held until cycle 71 drops it whole); every
       run checks that held beats stay stable

The plan's review also noted, not as a fault, that the idle ratio rests on
what stays clocked. Release 1.0 missed the limit, with 17.5% of full load on
the routed netlist of its build with parasitics extracted at the typical
corner, against 15% (route-31 read 17.3% and route-21 22.2% on the same
extraction). Release 1.1 brought it to 13.4% with the idle change reviewed
below. Two mutants that touch it, ``frame_pass`` held at 1 and one
history SRAM's chip select held active, survive the sign-off's bench of the
release build. ``make check-idle-srams`` (``tests/idle_srams.sh``) caught
both when they were applied for the run record *Better tests for the five
surviving mutants*, and it passed on the release build. It runs
``test=idle`` on the RTL with a watch on the SRAM macros that fails when any
SRAM is clocked or selected while the block is idle, so that run shows that
idle stops the SRAM clocks of the MAC array and the coefficient store and
deselects the SRAMs. The watch sits outside the sign-off's bench, which may
not reach inside the design, so the sign-off still counts both mutants as
survivors. No check holds the output gates or the history write path closed
in idle. The idle-power rework of release 1.0 (the frame timer's box, the
always-on registers gathered beside the root gates) changed only the layout.
The idle change of release 1.1, which changes the RTL, had the review below.

Review of the idle change
-------------------------

Release 1.1 adds four local clock gates (presentation and position behind
the control gate, beat and output time behind the output gate) and an
isolation unit that hands the core time to its takers only while they may
load it. Before the RTL was written, the changed plan was reviewed against
the requirements alone, with the cases that the change touches worked
through cycle by cycle: ``ain_valid`` and ``ref_pulse`` as a gate closes and
in the cycle after, a reset of each domain in idle, configuration accesses
in idle, the first frame after idle, the loops' hold across a long idle, and
scan and ``test_mode`` with the new gates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A core reset in idle, between two frame sequences: the position
       gate opens for the synchronous reset, but the plan listed no reset
       term for the control gate above it, so ``FRAME_COUNT`` and
       ``FRAME_POS`` would keep their old values after the reset.
     - high
     - The control gate opens for the core reset (its enable always had
       the term; the plan now lists it), and the rule is stated: every gate
       above a register with a synchronous core reset opens for that
       reset.
     - ``test=idle_resets`` of the idle bench (``tests/asrc_idle_tb.sv``):
       each reset alone in idle, with the RO and RW values read after it
       and an access in the first cycle after it; it passes on the RTL of
       release 1.1 and of 1.0
   * - I2
     - The change was not shown to reach 15%: every saving in the active
       frames also lowers full load, so the idle cut must be 0.160 mW, and
       the estimate of the review was 0.127 mW (15.5%).
     - high
     - Measured on the routed netlist instead of estimated; the scan
       stitch and repair buffers of the always-on outputs and the root
       gates' spacing were taken in as layout steps of the same change.
     - ``make check-power`` and ``make power-breakdown`` on the routed
       netlist of each run, route-37 to route-41 (run record *Route-37 to
       route-41: idle power under 15% for release 1.1*)
   * - I3
     - Registers of the output stage that load neither with a beat nor with
       a taken frame (``out_wck_strobe``, the frame-dropped toggle, the take
       flag) would lose their loads behind the new gates.
     - medium
     - They stay on the output gate itself, and the plan names them.
     - ``test=backpressure`` (frame dropped), every run's strobe check,
       and the port-trace comparison (``make check-port-trace``)
   * - I4
     - A reference pulse inside the frame sequence could pair the old
       ``ref_core_time`` with the new ``ref_ptp`` if the time sum read
       ``REF_PTP`` at step 17.
     - medium
     - No fault in the design: both are read in the ``frame_start`` cycle
       with t_n; the plan now says so and defines step 0 as that cycle.
     - ``test=idle_reference`` of the idle bench: 59 pulse edges from two
       cycles before a tick to 400 after it, with ``out_time`` of every
       frame predicted to the nanosecond; passes on the RTL of 1.1 and 1.0
   * - I5
     - The presentation gate opens only at steps 0, 17, 18 and 64, so a
       register behind it with a reset would miss it; "step" was undefined.
     - low
     - Those registers have no reset and load before use in every frame;
       step 0 is the ``frame_start`` cycle.
     - the bench runs and the four-state simulation of ``make check-xprop``
   * - I6
     - 93 output port registers move one gate deeper, about 0.35 to 0.45 ns
       later at ss, against the 0.5 ns port-skew limit.
     - low
     - The port-skew step moves a late nested gate's clock pin up its
       parent tree.
     - the sign-off's port-skew check of each run (0.159 to 0.269 ns at ss
       on route-37 to route-41, 0 of 708 to 710 port registers over)

The review found no fault in: ``ain_valid`` at the audio input gate's
closing and the cycle after, the input stamp copy keyed on the same FIFO
signal as the pop, ``ref_pulse`` at the reference gate's closing and after a
reset, ``rst_ain_n`` and ``rst_cfg_n`` alone in idle, AXI reads in idle,
the first frame after idle, the wraps of the frame count and the core time
in a long idle, scan shift with all 20 gates open by ``test_mode``, the
enable timing of the local gates, and the cycles of the idle beats.

Review of the reset patch
-------------------------

Release 1.3 answers a requirement that releases up to 1.2 met only in part:
no port accepts a transfer while the logic behind it is in reset, with each
reset tested alone, in mid-traffic, at every port. The reset section of
*Fulda-ASRC interface* was written first, for every handshake step and every
port. The reset bench (``tests/asrc_reset_tb.sv``) was then written from
that section alone, apart from the patch, and run on the RTL of 1.2 before
the patch existed. The rows below are what that work found. Each run
named here passed on the patched RTL, on its synthesized netlist and on the
routed netlist of the reset ECO (``make check-reset-bench``). From release
2.0 the patch is part of ``rtl/``, and the same runs and the three faults
(``ready_reset_cfg_only``, ``ready_reset_core_only``,
``lock_count_async``) apply to ``rtl/`` and its netlists
(release build of ee908ae: ``make check-reset-bench`` passed, 6 runs on 3 designs; the sign-off's faults check caught 3 of 3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``rst_core_n`` falls while an AXI access is offered. The slave sees
       the reset only through ``core_sreset_n``, two clk_core edges late, so
       a handshake still completes in the reset. With the ready signal
       already high the access is performed and answered OKAY during the
       reset with the values from before the fall; with the ready signal
       rising at the second edge it is taken, not performed, and answered
       SLVERR, so a write offered just after the fall is lost.
     - high
     - The slave's two ready flops clear asynchronously on the core reset's
       synchronizer output, combined with the configuration reset. The
       master holds the access through the reset, and the slave takes it
       once the core is out of reset.
     - ``test=core_axi`` of the reset bench: 24 of 56 cases failed on 1.2;
       fault ``ready_reset_cfg_only``, a fault of the patch in 1.3 and of ``rtl/`` from 2.0
   * - P2
     - The lock count behind ``STATUS.locked`` clears at the fall of
       ``rst_core_n`` while the state clears two edges later, so a STATUS
       read in those edges returns 0x00000023, PLAY without lock (S1).
     - high
     - The lock count takes its reset synchronously from ``core_sreset_n``.
       With P1 fixed no access reaches STATUS in those edges, so no run can
       tell the two apart at the ports, and the rule is checked on the
       netlist instead.
     - ``test=core_registers`` (19 of 50 cases failed on 1.2, with P1);
       ``make check-slave-reads``, which finds the five lock-count flops on
       1.2's netlist and none on 1.3's; fault ``lock_count_async``
   * - P3
     - The combined reset of the ready flops could drop the configuration
       reset, and the ready signals would then stay high through
       ``rst_cfg_n``.
     - medium
     - Both resets stay in the combination.
     - ``test=cfg_axi`` (56 cases); fault ``ready_reset_core_only``
   * - P4
     - A window write cut by the core reset could leave either word, and the
       document did not say which.
     - medium
     - With P1 fixed, every window write handshaken before the fall reaches
       its SRAM before the core sees the reset, so the word is the new one
       whatever the answer. One SRAM write of all four bytes makes a mix of
       words impossible.
     - ``test=core_axi`` (window writes at every step and offset, words read
       back); ``test=cfg_axi`` for the configuration reset
   * - P5
     - A receiver on the east port had no rule to tell a frame cut by the
       core reset from a whole one.
     - low
     - No design change: a cut frame ends without ``out_last``, and the
       first beat after the reset is channel 0 of a new frame. The interface
       now says so.
     - ``test=core_output`` (24 cases, waiting and flowing beats)
   * - P6
     - A fall of ``rst_core_n`` or ``rst_cfg_n`` within the recovery time of a
       clk_cfg edge: the ready flops and the master may see that edge's
       handshake differently.
     - medium
     - No design change can decide an asynchronous fall at the edge. The
       interface calls that handshake undefined, and the integration notes
       ask the chip to assert those resets from a clock flop or while the
       master is idle.
     - none: no simulation shows it, and the bench keeps every fall away
       from the clock edges

The review found no fault in: ``rst_ain_n`` and ``rst_core_n`` at the west
port at offsets of 0 to 3 clk_ain cycles (``test=ain_input`` and
``test=core_input``, both passed on 1.2), the response that waits across
either reset, the window access already passed to the coefficient store
when ``rst_cfg_n`` falls, and the first access after each reset ends.

Review of release 2.0
---------------------

Release 2.0 builds the function of release 1.3 in one pass from ``rtl/``,
with spare-cell islands and the root clock nets routed to the grade by the
routing stage. Its plan was read against the requirements and release 1.3
alone, by reading only, and the four faults found (R11 to R14) are fixed in
it. The two rows after them are the plan's own changes of the architecture,
each with the case that it answers. The runs are those of the release build
of 2.0 (commit ee908ae).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Spare flops are added after placement as plain flops held by
       ``dont_touch``. The tree builder stops at a held flop, a flop left
       off the chains breaks full scan, and a flop on the free clock branch
       toggles in idle, where the idle ratio has about 0.08 mW to spare.
     - high
     - Spare flops are scan flops with reset of the design's own kind,
       created before the chains are stitched and stitched into their
       clock's chain, so Q is loaded and no ``dont_touch`` is needed. Each
       is clocked from a leaf behind a clock gate that is closed in idle,
       held in its island by a region, with D and ``RESET_B`` tied. The tree
       must still meet its limits with the added sinks.
     - the spare check (release build of ee908ae: 13 islands, 76 spare flops in the four control islands, 0 faults); ``make check-scan`` through every
       chain (8 chains, 826 flops on chains 0 to 2 and 4 to 6, 854 on chain 3, 273 on chain 7, 1,752 bits through each); ``make
       check-gating`` (99.4%, 6,048 of 6,083 on the routed netlist); ``make check-power``
       with the spares in (14.3%, 0.682 against 4.773 mW: inside the 15% limit, over the 13% aim)
   * - R12
     - Folding ``eco/reset.patch`` into ``rtl/`` breaks the lock and CI
       unless it lands whole. CI would apply the patch to files that already
       carry it, and the three faults, which are edits of the patch file,
       would apply to nothing, so the first landing fails.
     - high
     - One commit (9415658) folds the patch, moves CI and the sign-off
       configuration to ``rtl/`` with no patch step, and turns the three
       faults of the patch into faults of ``rtl/``.
     - ``signoff lock`` before the fold: ``LOCK FAIL``, 4 of 43 locked
       files changed (``asrc.sv``, ``asrc_axi_slave.sv``,
       ``asrc_config.sv``, ``asrc_stream_control.sv``); after it:
       ``LOCK PASS``; CI on the first
       landing: ``.ci/run`` passed in a fresh clone with an empty HOME on 3ada63e, which holds the fold, in 9 min 27 s; it was not run on 9415658 alone
   * - R13
     - Every sky130hd signal pin is on li1, so an open spare output has no
       mcon. A later metal-only change whose frozen layers include mcon
       cannot reach it.
     - high
     - The spare plan states which layers a later metal-only change may
       touch and makes every spare pin reachable under that rule
       (*Fulda-ASRC specification*, Spare cells). A later ECO's frozen
       table follows it.
     - the spare check's reach layer for every spare pin
       (release build of ee908ae: 490 open outputs at a new mcon, 1,419 pins at met1, none out of reach)
   * - R14
     - Pin access of root clock nets is fixed at one cell. In 1.3 the
       clk_ain synchronizers' halfway ``clkbuf_16`` is reached by 0.95 um of
       single-width met2, because another clock net held the met3 track over
       its pin. A new placement puts another root-net sink under a taken
       track.
     - medium
     - A rule for every root-net sink: the met3 track over the sink pin
       stays free for its root net (root nets routed first, or the track
       blocked for other nets).
     - ``make clock-route-report`` at 0 faults with each root net's longest
       single-width pin-access piece against 1.3's
       (release build of ee908ae: 0 faults on 18 root and 8 port-skew nets; longest piece 0.73 um of met2 on ``clock_free``, the clk_ain entry 0.10 um against 0.95 um in 1.3)
   * - Spare plan
     - A logic fix after a base-layer tape-out (one more term in a ready
       condition, as in 1.3) finds no spare gate. 1.3's reset ECO had to put
       seven new cells into filler, which changes the base layers.
     - high
     - Spare-cell islands by the data flow: beside the AXI slave, the
       stream control and lock detector, the output stage, the input
       capture and FIFO, each MAC lane cluster and the history-store logic,
       none under or against the SRAMs. The mix, count (about 2% of the
       logic cells), tie cells, distances and the use of a spare are in
       *Fulda-ASRC specification*, Spare cells.
     - the spare check, with a copy that has a floating spare input, which
       it must refuse (release build of ee908ae: 13 islands, 566 of 566 cells by kind as planned, the copy with ``spare_config_0/A`` floating refused); the layout picture with the islands
   * - One-pass flow
     - Release 1.3 is made in three passes, and only the metal ECO of 1.2
       puts the root clock nets at double width and spacing. Built from
       ``rtl/`` with the flow of 1.1 alone, the block has 1.1's three
       pin-access pieces and one spacing shortfall.
     - high
     - ``make`` builds 2.0 from ``rtl/`` to GDS with no ECO stage. The
       routing stage routes every root net on met3 and met4 at the rule,
       and the last violations are fixed by the flow's scripted repair on
       the routed database.
     - ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
       (``SIGNOFF PASS asrc: 29 passed``, about 50 minutes for the sign-off run and 73 for it with the project checks, after a 13-minute build);
       ``make clock-route-report`` on its layout (18 root and 8 port-skew nets, 0 faults); ``make handoff``, 354 of 354 pins as in release
       1.0's table (release build of ee908ae: 354 of 354)

Review of release 2.1
---------------------

Release 2.1 is a metal-only change of release 2.0's routed layout, made
with 2.0's spare cells. A reading of ``rtl/`` against *Fulda-ASRC
interface* found five faults of function (R15 to R19), none of which the
benches of 2.0 caught. Each has a run of the fix bench
(``tests/asrc_fix_tb.sv``), written from the interface and the
specification, that fails on 2.0's RTL (``make fix-bench-release-2-0``:
every run but ``test=r15_sticky_reset_phase0``, the control of its pair).
Release 2.1 fixes R15, R16, R17 and R19 in metal, and their runs pass on
the RTL with ``eco/fixes.patch`` and on its synthesized and routed
netlists (``make check-fix-bench``). The sign-off's bench runs those of
R15, R17 and R19. R16's runs move a counter by deposit, which the
sign-off's bench cannot do, so only ``make check-fix-bench`` runs them.
R18 waits in ``eco/deferred.patch`` for the next base-layer build. Its run
is the one listed miss of 2.1 in ``signoff/pending``, which ``make
check-fix-bench`` needs to fail, and ``make check-fix-bench-deferred``
passes every run on the RTL with both patches. Each fix that 2.1 makes has
a fault (``tests/faults/fix_r15.patch``, ``fix_r16.patch``,
``fix_r17.patch`` and ``fix_r19.patch``) that takes it out of the patch,
and the sign-off's faults check must then see that fix's runs fail.
The plan of the change was read against the requirements and release 2.0,
by reading only, and its five findings (R20 to R24) are fixed in it. The
runs are those of the release build of 2.1 (commit b2f7952; ``make fix-bench-release-2-0``: 8 of 9 runs fail on 2.0 with their own verdict and the control passes; ``make check-fix-bench``: 8 of 9 runs pass on the fixed RTL, the synthesized and the routed netlist, and ``r18_lost_reference`` fails on each, listed; the sign-off's faults check: 7 of 7 faults caught).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - One event after the last core reset (one window loss, so its toggle
       is odd), STICKY cleared with 0x10, then ``rst_core_n`` falls so that
       the first clk_core edge after the fall is not a clk_cfg edge. The
       units clear their event toggles at that edge while ``core_running``,
       sampled on clk_cfg, is still 1, so ``event_set`` sets the bit with
       no event.
     - medium
     - ``event_set`` also needs ``core_sreset_n``, so nothing is recorded
       at a core reset's entry in either clk_cfg phase. One spare mux2_2 of
       the config island (``spare_config_34``).
     - ``test=r15_sticky_reset_phase1`` (fails on 2.0) and
       ``test=r15_sticky_reset_phase0`` (the other phase, passes on 2.0);
       fault ``fix_r15``
   * - R16
     - ``CTRL.enable`` held at 0 with a 48 kHz input for more than 32,768
       frames (0.68 s), then set, or PLAY stopped that long for a
       coefficient load. ``frame_index - first_frame`` is read as a signed
       16-bit value, so the start waits until the index wraps, up to 0.74 s
       at 44.1 kHz.
     - medium
     - A flag on the input gate, set while STOPPED with 16 or more frames
       stamped and held until the state leaves STOPPED, is ORed with 2.0's
       compare. Input island: three nor2_2, one inv_2 and the flop
       ``spare_input_54``. The first metal version broke the 0.75 ns
       transition limit at ss on the compare's and the stream control's
       nets to that island (0.914 and 0.836 ns). They now reach it through
       repeaters, the reused repair buffer ``rebuffer13554`` and the control
       island's buf_2 ``spare_control_43`` (run record *Release 2.1:
       metal-only change of release 2.0 with its spare cells*, The change).
     - ``test=r16_long_stop`` (frame counters moved to 0x7FF8 by
       deposit), ``test=r16_restart_short``, ``test=r16_idle_wake``, in
       ``make check-fix-bench``; fault ``fix_r16``. The case that the flag
       leaves open, the state back in STOPPED with no sample in between,
       has no run.
   * - R17
     - In PLAY with ``CTRL.ref_align`` set, a pulse measures a large error,
       the bit is cleared before the error is slewed out, pulses pass, and
       the bit is set again between pulses. ``remaining`` was never cleared
       while the bit was 0, so the first tick after the re-enable moves the
       timer by a measurement many video frames old, whole in STOPPED,
       LOCKING and IDLE. The correction registered at the clear is applied
       at one more tick.
     - medium
     - ``remaining`` and ``correction`` are cleared asynchronously while
       the bit is 0, with no new flop. Config island: o21ai_2, inv_2, and
       buf_2 and buf_8 that carry the clear to 64 flops with removal
       margin. ``test_mode`` comes from the clkbuf_2 branch ``net22434``,
       because the buf_4 branch tried first drove two clock gates' SCE pins
       at 0.837 ns once routed with the new load.
     - ``test=r17_reenable_play``, ``test=r17_reenable_stopped``, each
       with a new pulse after the re-enable; fault ``fix_r17``; the slack
       of the changed paths beside 2.0's worst setup path at ss in the run
       record (release build of b2f7952: recovery slack +4.360 ns at ss, removal slack +0.106 ns at ff, the block's worst hold)
   * - R18
     - No reference pulse for 2^32 clk_core cycles. ``asrc_controller.sv``
       multiplies a 32-bit wrapping difference of core times, so
       ``out_time`` falls back by 57.27 s every 2^32 cycles, idle frames
       included. The interface said nothing of a lost reference.
     - medium
     - Not fixed in 2.1, which keeps the behaviour, now stated in
       *Fulda-ASRC interface* (Reference input). ``eco/deferred.patch``
       widens core time and the captured reference time to 44 bits for the
       next base-layer build. Four ways in metal failed
       (run record *Release 2.1: metal-only change of release 2.0 with its
       spare cells*, Attempts that failed).
     - ``test=r18_lost_reference`` (core time moved ahead by deposit), a
       listed miss of 2.1 in ``signoff/pending`` with its reason; ``make
       check-fix-bench-deferred`` passes it on the RTL with both patches
   * - R19
     - A write-queue overflow drops a channel-15 sample with its ``last``
       flag, and the history store counts only channel-15 writes, so
       ``WRITE_FRAME`` bits 31:16 read ``wr_frame - 2`` from then until a
       core reset, and the window check judges every frame one too old.
     - low
     - The dropped sample counts its frame in its push cycle, and a count
       that meets a written channel-15 sample in that cycle is owed by a
       flop on the input gate until the next push to SRAM 7. Input island:
       the flop ``spare_input_60`` with an a21oi_2, two nor2_2, two mux2_2
       and two xor2_2 as hold delay. The first metal version broke the
       0.75 ns transition limit at ss on two nets of the history store
       (0.837 and 0.826 ns). ``net17427`` now drives the control island's
       buf_8 ``spare_control_45`` as a repeater, and the dropped-sample term
       reads ``u_history/_1291_`` in place of ``net5828``, whose route no
       change could keep.
     - ``test=r19_overflow_last``, in the sign-off's bench and ``make
       check-fix-bench``; fault ``fix_r19``; the equivalence proof of the
       change against the patched RTL, with ``u_history/_1291_`` in the
       term
   * - R20
     - A flag for R16 cleared where ``first_frame`` loads misses its clear,
       because that is an ``update`` cycle of the control gate, and a spare
       flop of the control island is clocked by the input gate, which opens
       only while a sample moves. The stream could then start after 2
       stamped frames on a stop and restart or an IDLE wake.
     - high
     - The flag follows levels that last across samples: set while STOPPED
       with 16 or more frames stamped, cleared by the first sample in any
       other state.
     - ``test=r16_restart_short`` and ``test=r16_idle_wake``, which need
       17 stamped frames, on the patched RTL and both netlists in ``make
       check-fix-bench``; fault ``fix_r16``
   * - R21
     - No spare flop sees R17's ``take_error`` cycle, which opens the
       correction gate and not the input gate, or any edge in idle.
     - high
     - R17 is made with no new register, as a clear of the registers that
       the correction gate already clocks.
     - ``test=r17_reenable_play`` and ``test=r17_reenable_stopped`` (input
       stopped), each with a new pulse after the re-enable, on the change
       as made, in ``make check-fix-bench`` and the sign-off's bench; fault
       ``fix_r17``
   * - R22
     - R18's difference is sampled in the frame-start cycle of the control
       gate, in idle too, where no spare flop is clocked. A STATUS bit for
       it would need a synchronous reset, because clk_cfg reads it, and
       must read 0 wherever the locked benches compare STATUS exactly
       (0x00000010 after a core reset).
     - medium
     - No STATUS bit. The interface states the behaviour of 2.1, and the
       fix is deferred.
     - *Fulda-ASRC interface* (Reference input); the reset bench, the idle
       bench and ``make check-slave-reads`` unchanged and passing on the
       patched RTL and both netlists; ``test=r18_lost_reference`` as a
       listed miss
   * - R23
     - A fix that could not be made in metal, left in the patch that every
       check reads, would make the equivalence proof compare the changed
       netlist with RTL that it does not implement, so the fixes that were
       made would stand unproven.
     - high
     - Two patches: ``eco/fixes.patch``, which the metal change implements
       and every check of 2.1 reads, and ``eco/deferred.patch`` apart, for
       the next base-layer build. R16 and R19 stood in the second while
       their first metal versions failed on transition, and came back to
       the first with repeaters.
     - equivalence of the changed netlist against the synthesis of the
       implemented patch (``make fix-netlist-equiv`` and the sign-off's
       equivalence of ``signoff/asrc_fix_eco.toml``); ``make
       check-fix-bench-deferred`` on both patches
   * - R24
     - The frozen check compares whole layers, so met4 cannot be both open
       to the change and held for the grid's straps and the root clock
       trunks. 2.0's plan gave met4's signal wires to a change.
     - medium
     - A metal-only change draws mcon to met3 only, and a net that it
       touches keeps its via3s, met4 and above with a met3 stub at each
       via3 (*Fulda-ASRC specification*, Layers of a metal-only change).
     - the ``[frozen]`` table of ``signoff/asrc_fix_eco.toml`` with li1,
       via3, met4, via4 and met5 frozen and no cell added, removed, moved
       or resized, whose via3, met4, via4 and met5 items pass; its li1
       item fails on the new contacts and is a tool row of
       ``signoff/pending``, with ``make check-base-layers`` standing in
       (li1's merged shapes equal around every differing item, every other
       layer equal) and ``make check-base-layers-fault`` failing on poly on
       the copy with one cell moved


Review of release 2.2
---------------------

Release 2.2 is a base-layer build from ``rtl/``, which takes in 2.1's fixes
of R15, R16, R17 and R19 and the 44-bit core time of R18's deferred fix.
Simulation of release 2.1's RTL (``rtl/`` of b2f7952 with
``eco/fixes.patch``) through its ports, at ``LANES`` = 8 and ``LANES`` = 4,
found seven more faults (R25 to R31) and showed that R18 needed more than
44 bits. Each has runs of the fix bench that fail on 2.1's RTL (``make
fix-bench-release-2-1``) and pass on ``rtl/`` (``make check-fix-bench``),
and a fault patch (``tests/faults/fix_item1.patch`` to
``fix_item8.patch``) that takes its fix out of ``rtl/``, so that the
sign-off's faults check must see those runs fail. Item 2's fault also
stands for R16, whose flag R29 removes. The runs without deposit join the
sign-off's fix bench. No limit or target was relaxed, and the register map
and its reset values are those of 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - 48 kHz in PLAY, one input frame cut after channel 0 to 13 and the
       next starting on time, every 40 frames. The stamps either side of
       the two dropped frames are two periods apart, and the gap limit was
       ``T16 / 8`` rounded down, exactly two periods, so stamp jitter
       decided whether the case was a gap. When it was, ``T16`` was
       dropped, and the stream went back to STOPPED, muted through the
       whole start sequence.
     - high
     - The gap limit is 2.5 input frame periods (``T16 / 8 + T16 / 32``),
       about 0.49 periods clear of both the early channel 0 and an input
       that misses two frames, for a sender within 1000 ppm. No flop.
     - ``test=i1_early_channel0`` (clk_ain 135 ppm slow, so the stamps
       fall either side of two measured periods); fault ``fix_item1``
   * - R26
     - ``CTRL.enable`` low for 33,000 input frames at 192 kHz, then set.
       The stream started (R16's flag), but FILL compared ``rd_ptr - 63``
       with a ``first_frame`` noted on entry to STOPPED, as a signed 16-bit
       difference, so the output stayed muted until ``rd_ptr`` went round,
       up to 0.74 s at 44.1 kHz.
     - high
     - ``first_frame`` is kept at most 512 frames behind the frame index,
       which changes no decision once it is 256 frames old, so both checks
       read as with indices that never wrap.
     - ``test=i2_long_stop_fill`` (33,000 frames sent, in ``make
       check-fix-bench``), ``test=r16_long_stop``; fault ``fix_item2``
   * - R27
     - ``LANES`` = 4, 192 kHz, STOPPED with ``CTRL.ref_align`` set and
       pulse edges just under +1/2 frame after a tick. The limit on the
       32-bit error let a frame of 196 cycles start while the passes of the
       last one ran, and the output stage numbered beats with a free count,
       so channels 8 to 15 never came and every later beat carried a
       channel number 8 too high. At ``LANES`` = 8 and 48 kHz the same
       limit gave a frame of 781 cycles, one short of half a period.
     - high (``LANES`` = 4), low (``LANES`` = 8)
     - The frame timer cuts the phase after the tick's add to 2^30, so no
       frame is shorter than three quarters of a period (294 cycles at
       192 kHz), and each taken frame numbers its beats from channel 0. No
       flop.
     - ``test=i3_lanes4_short_frame`` (a copy of the RTL at ``LANES`` = 4,
       RTL only), ``test=i3_half_frame_limit``; fault ``fix_item3``
   * - R28
     - 192 kHz in and out, locked in PLAY at the reset ``LOOP_GAIN`` and
       ``LOOP_SLEW``, one input frame without channel 5. The error stepped
       by one frame, and while the slew limit held the increment the
       integrator kept adding the error, so it wound up and each half cycle
       overshot further, until the window was lost.
     - high
     - The integrator holds in every frame in which the slew limit cuts the
       step (one flop). The reference model follows. The specification
       gives the range of ``KP``, ``KI`` and ``LOOP_SLEW`` in which the
       loop recovers from a one-frame step.
     - ``test=i4_loop_lost_frame``; ``scripts/loop_step.py``, bit for bit
       over 1,050 settings and five ratios; fault ``fix_item4``
   * - R29
     - ``CTRL.enable`` low, 20 input frames, then no input, enable set
       (LOCKING), cleared three frames later and set again. R16's flag ran
       on the input gate and was cleared only by a sample in another
       state, so it outlived its stay, and the stream went to LOCKING one
       frame later, re-centred on the old stamp.
     - low
     - The flag is removed (one flop less), and the start follows the
       count of frames stamped since the entry to STOPPED alone, which R26
       keeps in range.
     - ``test=i5_reenter_stopped``, ``test=r16_restart_short``,
       ``test=r16_idle_wake``; fault ``fix_item5``
   * - R30
     - LOOP_ERROR after power-up with no input, and in the first frame
       after a core reset. ``stamp_time`` and ``stamp_frame`` had no reset,
       and the error is formed from them in every frame, so it read the
       power-up state of the stamp registers, or the last stamp before the
       reset.
     - low
     - Both registers clear with the core reset, and the interface states
       what LOOP_ERROR reads until the first stamp. No flop added.
     - ``test=i6_loop_error_reset_power``,
       ``test=i6_loop_error_reset_core``; fault ``fix_item6``
   * - R31
     - A start due, ``CTRL.enable`` set and then cleared so that the core
       sees it low from cycle 73 to 97 of the frame. The multiplier took the
       start-up increment at step 72, but the update read ``CTRL.enable``
       again and stayed STOPPED, so LOOP_ERROR came from the start-up
       increment beside the old ``INCR``.
     - low
     - The start is decided once, at step 72, and that decision sets the
       state at the update. No flop added.
     - ``test=i7_enable_cut`` (clears seen from every cycle of 70 to 111);
       fault ``fix_item7``
   * - R18
     - No reference pulse for 2^32 clk_core cycles and longer. 2.1 kept
       the 32-bit difference of core times, and the 44-bit width of the
       deferred fix still steps ``out_time`` back after 2^44 cycles
       (65.2 h), short of 15 years of duty.
     - high
     - Core time, its capture at the pulse edge and the multiplier's
       operand are 56 bits wide, so the difference wraps after 30.4 years.
       The schedule of the frame sequence is unchanged. The reference
       model follows, and R18's row of ``signoff/pending`` is gone.
     - ``test=r18_lost_reference``, ``test=i8_lost_reference_long`` (core
       time moved to 2^32 and 2^33 cycles, and on the RTL to 2^44 cycles
       and 15 years, after the pulse); fault ``fix_item8``
