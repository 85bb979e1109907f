Fulda-ASRC integration
======================

Fulda-ASRC is one hardened block, ``asrc``, on sky130hd. It goes into the chip
as a macro of 3,289.92 x 2,200.48 um that contains its own clock trees, ten
SRAMs and a power grid up to met5. The chip can time it flat, from its netlist
and parasitics, or through its Liberty timing models. The ports and their
behaviour are specified in *Fulda-ASRC interface*, and the floorplan, clock
structure and power grid in *Fulda-ASRC specification*.

The figures in this note come from the release build of 2.0
(commit ee908ae), a fresh clone of that commit
built from an empty build folder, and from the hand-off views that it
wrote. Release 2.0 builds the function of release 1.3 in one pass from its
RTL, with spare cells, so every layer of the layout is new while the
outline, pins and ports stay those of release 1.0. The sign-off of 2.0
ended ``SIGNOFF PASS asrc: 29 passed``, and every project check passed. Idle power of the
standard cells is 14.3% of full load (0.682 against 4.773 mW, spares in)
against 15%, and the clock-route report finds 0 faults on the 18 root and 8 port-skew nets in the width or the spacing of the root clock
nets and the port-skew nets. The sign-off's electrical check does not hold
the clock trees to the grade's 0.40 ns, so the project's own check of
clock-network transitions stands in for it. That check finds
0 of 8,085 clock-network pins over 0.40 ns at ss, tt and ff. The
tables that scripts write name the run they were written from, and a later
run replaces them.

Release 2.1 changed the layout of 2.0 in metal only, on the layers from
mcon to met3, so the figures of the base layers, the clock trees and the
grid above hold for it too. Where 2.1 differs, the text names its release
build (b2f7952). Release 2.2 is a new base-layer build from ``rtl/``, so
every layer is new again. No figure or table in this note comes from a
layout of 2.2 yet, and its release build writes them again.

Release 2.2 at the ports
------------------------

Release 2.2 is built in one pass from ``rtl/``, which holds 2.1's four
fixes (R15, R16, R17 and R19) and the fixes of R18 and R25 to R31. Chip
integration sees these changes:

* Eight behaviours at the ports and in the registers change against 2.1,
  as the table below says. *Fulda-ASRC interface* (Changes in release 2.2)
  gives each case with its bench runs. The four changes of 2.1 against 2.0
  stand. There is no new port, register or STATUS bit, and every reset
  value is that of 2.1.
* Core time is 56 bits wide inside the block, where 2.1 had 32 bits and
  2.1's notes announced 44 bits for this build. No port or pin changes
  with it, ``REF_CORE_TIME`` still reads bits 31:0 of the core time at the
  last pulse edge, and the input stamps stay 32 bits wide.
* Every layer of the block is new, the base layers included, so the chip
  takes the whole GDS of 2.2. No mask of 2.0 or 2.1 can be kept.
* The outline, the pins and the ports are those of release 1.0, and the
  flow places every pin from 1.0's table.
* The clock trees, the placement and the routing are new, so the timing
  models, parasitics and netlists are new too. The chip must time 2.2
  again with its own views.

.. list-table:: What the chip sees change in release 2.2
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Release 2.1
     - Release 2.2
   * - R18
     - ``out_time`` falls back by 57.27 s every 2^32 clk_core cycles
       without a reference pulse.
     - ``out_time`` counts on from the last pulse edge, and the time since
       it wraps only after 2^56 cycles (30.4 years), so ``out_time`` never
       steps back while the reference is lost.
   * - R25
     - An early channel 0 can drop the input period measurement, and the
       stream restarts, muted through the whole start sequence.
     - The stream plays on with the last ``T16``. The sender's clk_ain and
       sample rate must each be within 1000 ppm.
   * - R26
     - After more than 32,768 input frames in STOPPED, the stream starts
       but stays muted in FILL for up to 32,768 more input frames.
     - After a long stay the output plays as soon as the loop has locked.
   * - R27
     - A phase correction can make a frame one cycle shorter than half a
       frame period. At ``LANES`` = 4 it can cut a frame, and the channel
       numbers of every later beat are then off by 8.
     - No frame is shorter than three quarters of a frame period, and
       every frame numbers its beats from channel 0.
   * - R28
     - At the reset loop settings one lost input frame can start a growing
       swing of the ratio loop, until the stream restarts.
     - The loop takes the step out and locks again, within the range of
       ``LOOP_GAIN`` and ``LOOP_SLEW`` that the interface gives.
   * - R29
     - A stream that comes back to STOPPED while the input has stopped can
       start again with no new stamped frame.
     - Every entry to STOPPED needs 17 new stamped frames.
   * - R30
     - LOOP_ERROR after power-up or a core reset depends on stamps from
       before the reset, or is unknown.
     - Until the first stamp after a core reset, LOOP_ERROR follows from
       the registers and the time since the reset alone.
   * - R31
     - ``CTRL.enable`` cleared late in a frame that decided to start can
       leave STOPPED with a LOOP_ERROR of the start-up increment.
     - Each frame either starts or does not, with ``INCR``, LOOP_ERROR and
       the state in agreement.

Release 2.1 at the ports
------------------------

Release 2.1 is a metal-only change of release 2.0. It fixes four faults of
2.0's function (R15, R16, R17 and R19) with 20 of the block's 566 spare
cells and one of 2.0's repair buffers, and states a fifth (R18) as 2.0 has
it. The fix of R18 waits for the next base-layer build. Chip integration
sees these changes:

* Four behaviours at the ports and in the registers change, and a fifth is
  stated, as the table below says. *Fulda-ASRC interface* (Changes in
  release 2.1) gives each case with its bench run. There is no new port,
  register or STATUS bit, and every reset value is that of 2.0.
* The base layers are those of 2.0. ``make check-base-layers`` compares the
  GDS of 2.1 with that of 2.0, shape for shape and instance for instance,
  on every layer below mcon and on via3, met4, via4 and met5. Where an item
  differs, it compares the merged shapes around it, so a new contact whose
  li1 landing lies inside its pin is no change (0 differences on 44 layers; on li1, 36 contacts gone and 54 new with the merged shapes equal around them). The sign-off's frozen check of 2.1
  holds the cells, the clock tree, the pins, their order, the outline and
  via3, met4, via4 and met5, with no cell added, removed, moved or resized.
  Its li1 item counts the new contacts as changes and stays open as a tool
  row of the sign-off. Every net that the change touches keeps its
  via3s and its wiring on met4 and above, so a chip that has taken 2.0's
  base layers takes only the block's mcon, met1, via, met2, via2 and met3
  from 2.1.
* The pins and the abstract are those of 2.0 (``make handoff`` on the
  release build of 2.1: 354 of 354).
* The new wires change the parasitics and, a little, the timing models. The
  chip times 2.1 with its own views. The Liberty arcs that moved against
  2.0 are listed below.

.. list-table:: What the chip sees change in release 2.1
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Release 2.0
     - Release 2.1
   * - R15
     - A fall of ``rst_core_n`` in one of the two clk_cfg phases can set a
       STICKY bit with no event.
     - A core reset sets no STICKY bit.
   * - R16
     - After more than 32,768 input frames in STOPPED, the stream waits up
       to 32,768 more frames before it starts.
     - The stream starts once 17 input frames have been stamped, however
       long the stay.
   * - R17
     - An error measured before ``CTRL.ref_align`` was cleared moves the
       frame timer once the bit is set again.
     - Clearing ``CTRL.ref_align`` drops the remaining error and the next
       correction, and only pulses after the re-enable move the timer.
   * - R18
     - ``out_time`` falls back by 57.27 s every 2^32 clk_core cycles
       without a reference pulse.
     - The same. The chip must keep ``ref_pulse`` running wherever
       ``out_time`` is used. The next base-layer build steps back only
       after 2^44 cycles.
   * - R19
     - ``WRITE_FRAME`` bits 31:16 stay one frame behind, until the next
       core reset, once a full write queue drops a channel-15 sample.
     - The dropped sample still completes its frame. No queue overflows
       within the sender limits of *Fulda-ASRC interface* (Audio input).

``make handoff-compare RELEASE_VIEWS=DIR`` compares every arc of the three
hand-off Liberty models with those of an earlier release in ``DIR`` (the
``build/handoff/`` folder of that release's build), corner by corner, and
lists the pins and arcs that were added or removed. It fails on a file that
it can't read, a missing corner or an arc without a table, and it checks
itself on a copy of the models with one setup arc's tables taken out. An arc
is a pin, its related pin, a kind (setup, hold, clock-to-output, clock
insertion, pulse width, period) and a side, min or max. Each arc is read at
the point that the block's constraints give it: an input at the slew of the
driving cell (``sky130_fd_sc_hd__buf_4``, from a zero-slew input) into the
pin's own capacitance, from that cell's Liberty at the same corner, and an
output at 20 fF past the pin plus the pin's own capacitance. With
``DOC=doc/integration.rst HANDOFF_RUN_NAME=NAME`` it writes the table
below, of the arcs that moved by 10 ps or more, grouped by bus, with the arc
that moved most. Every arc compared goes to
``build/handoff/work/compare/liberty_arcs.tsv``. As an example, release
1.3's models against release 1.2's moved 4 of 1,397 arcs
at ss, the clock-to-output arcs of two ``cfg_rdata`` bits by at most
+0.015 ns, none at tt, and at ff the ``clk_core`` minimum period by
+0.014 ns. No pin or arc was added or removed.

.. Liberty arcs: written by scripts/compare_liberty.py, do not edit by hand.

.. list-table:: Liberty arcs of the release build of 2.1 (commit b2f7952) against release 2.0 that moved by 10 ps or more, ns, at the driver's slew and 20 fF past the pin
   :header-rows: 1

   * - Corner
     - Pins
     - Related pin
     - Arc
     - Moved, of arcs
     - Moved most
     - Release 2.0
     - Release 2.1
     - Change
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 1 of 64
     - ``cfg_wdata[19] rise``
     - 0.043
     - 0.053
     - +0.011
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 1 of 64
     - ``cfg_wdata[19] rise``
     - 2.866
     - 2.855
     - -0.011
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 12.677
     - 12.931
     - +0.255

No pin or arc was added or removed at any corner.

.. End of the Liberty arcs.

Release 2.0 at the ports
------------------------

Release 2.0 is a new base-layer build with the function of release 1.3.
Chip integration sees these changes:

* Every layer of the block is new, the base layers included, so the chip
  takes the whole GDS of 2.0. No mask of 1.3 can be kept.
* The pins and ports are unchanged. The abstract has the 354 signal pins
  of release 1.0's table in the same layer, shape and place
  (``make handoff`` on the release build of 2.0: 354 of 354 pins equal), the supply pins at the same strap ends and the same blockages.
* The function at the ports is that of release 1.3, including the reset
  behaviour of the AXI port, and every bench run of the testbench gives the
  same trace at every port as on release 1.0's RTL (release build of 2.0: 12 of 12 runs identical).
* The clock trees, the placement and the routing are new, so the timing
  models, parasitics and netlists are new too. The chip must time 2.0 again
  with its own views. The table below lists the arcs of the Liberty models
  that moved against 1.3's.
* The block contains spare cells, described below. They change nothing at
  the ports.

It comes from ``make handoff-compare`` on the hand-off views of 2.0's
release build against those of release 1.3.

.. list-table:: Liberty arcs of the release build of 2.0 (commit ee908ae) against release 1.3 that moved by 10 ps or more, ns, at the driver's slew and 20 fF past the pin
   :header-rows: 1

   * - Corner
     - Pins
     - Related pin
     - Arc
     - Moved, of arcs
     - Moved most
     - Release 1.3
     - Release 2.0
     - Change
   * - ss_100C_1v60
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[1] rise``
     - 1.050
     - 1.980
     - +0.930
   * - ss_100C_1v60
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[1] rise``
     - -0.387
     - -1.310
     - -0.923
   * - ss_100C_1v60
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[0] rise``
     - 0.705
     - 2.120
     - +1.414
   * - ss_100C_1v60
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 48 of 48
     - ``ain_data[0] rise``
     - 0.028
     - -1.481
     - -1.509
   * - ss_100C_1v60
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``ain_valid fall``
     - 1.360
     - 1.679
     - +0.320
   * - ss_100C_1v60
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid fall``
     - 3.672
     - 3.255
     - -0.417
   * - ss_100C_1v60
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 22 of 22
     - ``cfg_araddr[10] fall``
     - -0.224
     - 0.758
     - +0.982
   * - ss_100C_1v60
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[8] rise``
     - 7.017
     - 5.486
     - -1.532
   * - ss_100C_1v60
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready rise``
     - 5.091
     - 5.293
     - +0.202
   * - ss_100C_1v60
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready rise``
     - 5.089
     - 5.289
     - +0.200
   * - ss_100C_1v60
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.682
     - -0.047
     - -0.729
   * - ss_100C_1v60
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid rise``
     - 0.832
     - 1.067
     - +0.234
   * - ss_100C_1v60
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 21 of 22
     - ``cfg_awaddr[6] fall``
     - 0.241
     - 1.201
     - +0.960
   * - ss_100C_1v60
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_awaddr[8] rise``
     - 7.066
     - 5.455
     - -1.611
   * - ss_100C_1v60
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_awready fall``
     - 5.921
     - 5.983
     - +0.062
   * - ss_100C_1v60
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_awready fall``
     - 5.920
     - 5.982
     - +0.062
   * - ss_100C_1v60
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.817
     - 0.678
     - -0.139
   * - ss_100C_1v60
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid rise``
     - 0.923
     - 1.520
     - +0.597
   * - ss_100C_1v60
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready rise``
     - 0.482
     - 1.663
     - +1.181
   * - ss_100C_1v60
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready rise``
     - 0.889
     - -0.478
     - -1.367
   * - ss_100C_1v60
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 4.969
     - 5.011
     - +0.043
   * - ss_100C_1v60
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 4.964
     - 5.008
     - +0.043
   * - ss_100C_1v60
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid rise``
     - 5.168
     - 4.972
     - -0.196
   * - ss_100C_1v60
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid rise``
     - 5.165
     - 4.970
     - -0.196
   * - ss_100C_1v60
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 63 of 64
     - ``cfg_rdata[7] rise``
     - 6.303
     - 4.685
     - -1.619
   * - ss_100C_1v60
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 63 of 64
     - ``cfg_rdata[7] rise``
     - 6.302
     - 4.683
     - -1.619
   * - ss_100C_1v60
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready rise``
     - 0.568
     - -0.100
     - -0.668
   * - ss_100C_1v60
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready rise``
     - 0.781
     - 1.610
     - +0.829
   * - ss_100C_1v60
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] rise``
     - 4.973
     - 5.121
     - +0.148
   * - ss_100C_1v60
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] rise``
     - 4.970
     - 5.116
     - +0.146
   * - ss_100C_1v60
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 5.016
     - 5.231
     - +0.215
   * - ss_100C_1v60
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 5.013
     - 5.230
     - +0.217
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 61 of 64
     - ``cfg_wdata[16] fall``
     - 0.630
     - 1.622
     - +0.992
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 64 of 64
     - ``cfg_wdata[19] rise``
     - 1.358
     - 2.866
     - +1.508
   * - ss_100C_1v60
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_wready fall``
     - 5.529
     - 5.985
     - +0.456
   * - ss_100C_1v60
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_wready fall``
     - 5.528
     - 5.984
     - +0.456
   * - ss_100C_1v60
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[1] fall``
     - 1.052
     - 0.494
     - -0.558
   * - ss_100C_1v60
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 8 of 8
     - ``cfg_wstrb[1] rise``
     - 2.162
     - 4.251
     - +2.089
   * - ss_100C_1v60
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid rise``
     - 0.645
     - 0.777
     - +0.133
   * - ss_100C_1v60
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 3.079
     - 2.507
     - -0.572
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 2 of 2
     - ``clk_ain rise``
     - 2.414
     - 2.811
     - +0.397
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain rise``
     - 1.173
     - 1.137
     - -0.036
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 8.551
     - 10.929
     - +2.378
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 2 of 2
     - ``clk_ain fall``
     - 0.965
     - 1.043
     - +0.078
   * - ss_100C_1v60
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, max
     - 2 of 2
     - ``clk_cfg_out fall``
     - 2.032
     - 2.021
     - -0.011
   * - ss_100C_1v60
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, min
     - 2 of 2
     - ``clk_cfg_out fall``
     - 2.030
     - 2.019
     - -0.011
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 4.906
     - 4.667
     - -0.238
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - clock insertion, min
     - 2 of 2
     - ``clk_core rise``
     - 1.188
     - 1.150
     - -0.038
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 12.769
     - 12.677
     - -0.092
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core fall``
     - 1.575
     - 1.662
     - +0.087
   * - ss_100C_1v60
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 8 of 8
     - ``out_chan[3] fall``
     - 6.115
     - 5.224
     - -0.891
   * - ss_100C_1v60
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 8 of 8
     - ``out_chan[3] fall``
     - 6.114
     - 5.219
     - -0.895
   * - ss_100C_1v60
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 48 of 48
     - ``out_data[4] fall``
     - 6.349
     - 5.295
     - -1.053
   * - ss_100C_1v60
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 48 of 48
     - ``out_data[4] fall``
     - 6.348
     - 5.291
     - -1.057
   * - ss_100C_1v60
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last fall``
     - 5.974
     - 5.189
     - -0.785
   * - ss_100C_1v60
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last fall``
     - 5.973
     - 5.185
     - -0.788
   * - ss_100C_1v60
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``out_ready rise``
     - 2.493
     - 2.420
     - -0.073
   * - ss_100C_1v60
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready fall``
     - 0.878
     - 0.713
     - -0.166
   * - ss_100C_1v60
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 125 of 128
     - ``out_time[30] fall``
     - 6.197
     - 5.373
     - -0.824
   * - ss_100C_1v60
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 126 of 128
     - ``out_time[1] fall``
     - 6.184
     - 5.361
     - -0.822
   * - ss_100C_1v60
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid rise``
     - 5.630
     - 5.300
     - -0.329
   * - ss_100C_1v60
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid rise``
     - 5.627
     - 5.298
     - -0.329
   * - ss_100C_1v60
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_wck_strobe rise``
     - 5.422
     - 5.893
     - +0.471
   * - ss_100C_1v60
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_wck_strobe rise``
     - 5.420
     - 5.888
     - +0.468
   * - ss_100C_1v60
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 125 of 128
     - ``ref_ptp_time[30] fall``
     - 2.131
     - 0.830
     - -1.301
   * - ss_100C_1v60
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 125 of 128
     - ``ref_ptp_time[30] fall``
     - -0.947
     - 0.692
     - +1.639
   * - ss_100C_1v60
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``ref_pulse fall``
     - 1.906
     - 1.676
     - -0.230
   * - ss_100C_1v60
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse fall``
     - 2.076
     - 2.378
     - +0.302
   * - ss_100C_1v60
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 64 of 64
     - ``ref_timecode[30] rise``
     - 2.403
     - 1.435
     - -0.968
   * - ss_100C_1v60
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 64 of 64
     - ``ref_timecode[30] rise``
     - -1.396
     - -0.152
     - +1.244
   * - ss_100C_1v60
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.568
     - 0.540
     - -0.028
   * - ss_100C_1v60
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.661
     - 0.600
     - -0.061
   * - ss_100C_1v60
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n fall``
     - -0.216
     - -0.539
     - -0.323
   * - ss_100C_1v60
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -1.093
     - -1.355
     - -0.262
   * - ss_100C_1v60
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n rise``
     - -0.654
     - -0.812
     - -0.158
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 1.296
     - 1.804
     - +0.508
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en rise``
     - 0.895
     - 1.173
     - +0.279
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en rise``
     - 2.400
     - 2.032
     - -0.367
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 1 of 2
     - ``scan_en rise``
     - 1.294
     - 1.713
     - +0.419
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] fall``
     - 1.349
     - 0.953
     - -0.396
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_in[7] fall``
     - -0.517
     - 0.148
     - +0.666
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 14 of 14
     - ``scan_in[4] fall``
     - 2.265
     - 1.496
     - -0.769
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 14 of 14
     - ``scan_in[4] fall``
     - -1.038
     - -0.052
     - +0.986
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 2 of 2
     - ``scan_out[7] fall``
     - 4.420
     - 5.030
     - +0.610
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 2 of 2
     - ``scan_out[7] fall``
     - 4.420
     - 5.026
     - +0.606
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 14 of 14
     - ``scan_out[6] fall``
     - 6.107
     - 7.920
     - +1.812
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 14 of 14
     - ``scan_out[6] fall``
     - 6.101
     - 7.912
     - +1.812
   * - tt_025C_1v80
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[1] fall``
     - 0.449
     - 0.946
     - +0.497
   * - tt_025C_1v80
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[1] fall``
     - -0.187
     - -0.682
     - -0.495
   * - tt_025C_1v80
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[0] rise``
     - 0.359
     - 1.098
     - +0.739
   * - tt_025C_1v80
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 48 of 48
     - ``ain_data[0] rise``
     - -0.128
     - -0.895
     - -0.767
   * - tt_025C_1v80
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``ain_valid fall``
     - 0.701
     - 0.861
     - +0.160
   * - tt_025C_1v80
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid fall``
     - 1.662
     - 1.521
     - -0.141
   * - tt_025C_1v80
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 22 of 22
     - ``cfg_araddr[10] fall``
     - -0.169
     - 0.270
     - +0.438
   * - tt_025C_1v80
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[8] rise``
     - 3.100
     - 2.335
     - -0.765
   * - tt_025C_1v80
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready fall``
     - 2.711
     - 2.817
     - +0.106
   * - tt_025C_1v80
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready fall``
     - 2.710
     - 2.816
     - +0.106
   * - tt_025C_1v80
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.358
     - -0.003
     - -0.362
   * - tt_025C_1v80
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid rise``
     - 0.321
     - 0.462
     - +0.141
   * - tt_025C_1v80
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 20 of 22
     - ``cfg_awaddr[6] fall``
     - 0.070
     - 0.522
     - +0.452
   * - tt_025C_1v80
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_awaddr[8] rise``
     - 3.119
     - 2.323
     - -0.796
   * - tt_025C_1v80
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_awready rise``
     - 3.278
     - 3.253
     - -0.025
   * - tt_025C_1v80
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_awready rise``
     - 3.276
     - 3.251
     - -0.025
   * - tt_025C_1v80
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid rise``
     - 0.399
     - 0.440
     - +0.040
   * - tt_025C_1v80
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 1.217
     - 0.899
     - -0.318
   * - tt_025C_1v80
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready rise``
     - 0.286
     - 0.794
     - +0.508
   * - tt_025C_1v80
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready rise``
     - 0.145
     - -0.404
     - -0.549
   * - tt_025C_1v80
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid rise``
     - 2.777
     - 2.655
     - -0.122
   * - tt_025C_1v80
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid rise``
     - 2.774
     - 2.652
     - -0.122
   * - tt_025C_1v80
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 64 of 64
     - ``cfg_rdata[7] rise``
     - 3.339
     - 2.492
     - -0.847
   * - tt_025C_1v80
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 64 of 64
     - ``cfg_rdata[7] rise``
     - 3.339
     - 2.492
     - -0.847
   * - tt_025C_1v80
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready fall``
     - 0.387
     - -0.034
     - -0.421
   * - tt_025C_1v80
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready fall``
     - -0.040
     - 0.429
     - +0.470
   * - tt_025C_1v80
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] rise``
     - 2.681
     - 2.743
     - +0.063
   * - tt_025C_1v80
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] rise``
     - 2.678
     - 2.742
     - +0.064
   * - tt_025C_1v80
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 2.668
     - 2.768
     - +0.100
   * - tt_025C_1v80
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 2.667
     - 2.767
     - +0.100
   * - tt_025C_1v80
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 60 of 64
     - ``cfg_wdata[31] fall``
     - 0.362
     - -0.104
     - -0.465
   * - tt_025C_1v80
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 64 of 64
     - ``cfg_wdata[19] rise``
     - 0.529
     - 1.253
     - +0.725
   * - tt_025C_1v80
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_wready fall``
     - 2.954
     - 3.156
     - +0.202
   * - tt_025C_1v80
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_wready fall``
     - 2.952
     - 3.153
     - +0.201
   * - tt_025C_1v80
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[1] fall``
     - 0.424
     - 0.167
     - -0.257
   * - tt_025C_1v80
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 7 of 8
     - ``cfg_wstrb[1] rise``
     - 0.900
     - 1.741
     - +0.840
   * - tt_025C_1v80
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid rise``
     - 0.335
     - 0.378
     - +0.043
   * - tt_025C_1v80
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 1.234
     - 0.916
     - -0.318
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 2 of 2
     - ``clk_ain rise``
     - 1.372
     - 1.576
     - +0.205
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain rise``
     - 0.665
     - 0.643
     - -0.022
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 4.611
     - 5.706
     - +1.095
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 2 of 2
     - ``clk_ain rise``
     - 0.740
     - 0.760
     - +0.020
   * - tt_025C_1v80
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, max
     - 2 of 2
     - ``clk_cfg_out rise``
     - 1.170
     - 1.152
     - -0.018
   * - tt_025C_1v80
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, min
     - 2 of 2
     - ``clk_cfg_out rise``
     - 1.168
     - 1.151
     - -0.017
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 2.715
     - 2.562
     - -0.153
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - clock insertion, min
     - 2 of 2
     - ``clk_core rise``
     - 0.675
     - 0.649
     - -0.026
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 6.187
     - 6.269
     - +0.081
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core fall``
     - 1.165
     - 1.208
     - +0.043
   * - tt_025C_1v80
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 8 of 8
     - ``out_chan[3] fall``
     - 3.200
     - 2.787
     - -0.413
   * - tt_025C_1v80
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 8 of 8
     - ``out_chan[3] fall``
     - 3.197
     - 2.784
     - -0.413
   * - tt_025C_1v80
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 47 of 48
     - ``out_data[22] fall``
     - 3.355
     - 2.873
     - -0.482
   * - tt_025C_1v80
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 47 of 48
     - ``out_data[22] fall``
     - 3.353
     - 2.871
     - -0.481
   * - tt_025C_1v80
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last fall``
     - 3.154
     - 2.765
     - -0.389
   * - tt_025C_1v80
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last fall``
     - 3.153
     - 2.763
     - -0.391
   * - tt_025C_1v80
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 1 of 2
     - ``out_ready rise``
     - 1.282
     - 1.222
     - -0.060
   * - tt_025C_1v80
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready fall``
     - 0.149
     - 0.303
     - +0.153
   * - tt_025C_1v80
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 121 of 128
     - ``out_time[38] rise``
     - 3.163
     - 2.732
     - -0.431
   * - tt_025C_1v80
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 121 of 128
     - ``out_time[38] rise``
     - 3.161
     - 2.730
     - -0.432
   * - tt_025C_1v80
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid rise``
     - 3.085
     - 2.862
     - -0.223
   * - tt_025C_1v80
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid rise``
     - 3.083
     - 2.861
     - -0.223
   * - tt_025C_1v80
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_wck_strobe rise``
     - 2.954
     - 3.182
     - +0.228
   * - tt_025C_1v80
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_wck_strobe rise``
     - 2.952
     - 3.179
     - +0.227
   * - tt_025C_1v80
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 119 of 128
     - ``ref_ptp_time[0] fall``
     - 0.371
     - 1.091
     - +0.720
   * - tt_025C_1v80
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 123 of 128
     - ``ref_ptp_time[0] fall``
     - 0.078
     - -0.688
     - -0.766
   * - tt_025C_1v80
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``ref_pulse fall``
     - 0.982
     - 0.863
     - -0.120
   * - tt_025C_1v80
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse fall``
     - 1.015
     - 1.113
     - +0.099
   * - tt_025C_1v80
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 63 of 64
     - ``ref_timecode[6] fall``
     - 0.497
     - 0.963
     - +0.466
   * - tt_025C_1v80
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``ref_timecode[30] rise``
     - -0.874
     - -0.339
     - +0.535
   * - tt_025C_1v80
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 1 of 2
     - ``rst_ain_n fall``
     - 0.269
     - 0.239
     - -0.029
   * - tt_025C_1v80
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.344
     - 0.293
     - -0.051
   * - tt_025C_1v80
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n fall``
     - -0.157
     - -0.327
     - -0.170
   * - tt_025C_1v80
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.667
     - -0.782
     - -0.115
   * - tt_025C_1v80
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n rise``
     - -0.579
     - -0.632
     - -0.054
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 0.670
     - 0.891
     - +0.222
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en rise``
     - 0.565
     - 0.730
     - +0.164
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en rise``
     - 1.168
     - 1.015
     - -0.153
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en rise``
     - 0.759
     - 0.914
     - +0.155
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] fall``
     - 0.636
     - 0.437
     - -0.200
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_in[7] fall``
     - -0.362
     - -0.085
     - +0.276
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 14 of 14
     - ``scan_in[4] fall``
     - 1.164
     - 0.715
     - -0.449
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 13 of 14
     - ``scan_in[4] fall``
     - -0.722
     - -0.216
     - +0.506
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 2 of 2
     - ``scan_out[7] fall``
     - 2.406
     - 2.739
     - +0.333
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 2 of 2
     - ``scan_out[7] fall``
     - 2.405
     - 2.736
     - +0.331
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 14 of 14
     - ``scan_out[6] fall``
     - 3.431
     - 4.354
     - +0.923
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 14 of 14
     - ``scan_out[6] fall``
     - 3.428
     - 4.351
     - +0.923
   * - ff_n40C_1v95
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[1] fall``
     - 0.343
     - 0.658
     - +0.316
   * - ff_n40C_1v95
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[1] fall``
     - -0.182
     - -0.496
     - -0.314
   * - ff_n40C_1v95
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[0] rise``
     - 0.295
     - 0.775
     - +0.480
   * - ff_n40C_1v95
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 48 of 48
     - ``ain_data[0] rise``
     - -0.143
     - -0.640
     - -0.497
   * - ff_n40C_1v95
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``ain_valid fall``
     - 0.408
     - 0.513
     - +0.105
   * - ff_n40C_1v95
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid fall``
     - 1.051
     - 0.947
     - -0.104
   * - ff_n40C_1v95
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 20 of 22
     - ``cfg_araddr[6] fall``
     - 0.122
     - 0.404
     - +0.282
   * - ff_n40C_1v95
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[8] rise``
     - 1.749
     - 1.311
     - -0.438
   * - ff_n40C_1v95
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready fall``
     - 1.777
     - 1.846
     - +0.069
   * - ff_n40C_1v95
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready fall``
     - 1.777
     - 1.845
     - +0.069
   * - ff_n40C_1v95
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.263
     - 0.028
     - -0.235
   * - ff_n40C_1v95
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid rise``
     - 0.176
     - 0.284
     - +0.108
   * - ff_n40C_1v95
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 18 of 22
     - ``cfg_awaddr[6] fall``
     - 0.111
     - 0.423
     - +0.311
   * - ff_n40C_1v95
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_awaddr[8] rise``
     - 1.757
     - 1.304
     - -0.453
   * - ff_n40C_1v95
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_awready fall``
     - 2.099
     - 2.085
     - -0.014
   * - ff_n40C_1v95
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_awready fall``
     - 2.098
     - 2.084
     - -0.014
   * - ff_n40C_1v95
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 1 of 2
     - ``cfg_awvalid rise``
     - 0.295
     - 0.317
     - +0.022
   * - ff_n40C_1v95
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.675
     - 0.484
     - -0.191
   * - ff_n40C_1v95
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready rise``
     - 0.251
     - 0.587
     - +0.336
   * - ff_n40C_1v95
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready rise``
     - 0.012
     - -0.359
     - -0.370
   * - ff_n40C_1v95
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid rise``
     - 1.827
     - 1.738
     - -0.089
   * - ff_n40C_1v95
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid rise``
     - 1.825
     - 1.736
     - -0.089
   * - ff_n40C_1v95
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 64 of 64
     - ``cfg_rdata[7] rise``
     - 2.165
     - 1.638
     - -0.527
   * - ff_n40C_1v95
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 63 of 64
     - ``cfg_rdata[7] rise``
     - 2.165
     - 1.638
     - -0.527
   * - ff_n40C_1v95
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready fall``
     - 0.287
     - 0.005
     - -0.281
   * - ff_n40C_1v95
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready fall``
     - -0.065
     - 0.249
     - +0.314
   * - ff_n40C_1v95
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_rresp[1] rise``
     - 1.761
     - 1.806
     - +0.044
   * - ff_n40C_1v95
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_rresp[1] rise``
     - 1.759
     - 1.804
     - +0.045
   * - ff_n40C_1v95
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 1.755
     - 1.804
     - +0.049
   * - ff_n40C_1v95
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 1.753
     - 1.803
     - +0.050
   * - ff_n40C_1v95
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 58 of 64
     - ``cfg_wdata[31] fall``
     - 0.285
     - -0.025
     - -0.310
   * - ff_n40C_1v95
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``cfg_wdata[19] rise``
     - 0.282
     - 0.750
     - +0.468
   * - ff_n40C_1v95
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_wready fall``
     - 1.945
     - 2.060
     - +0.115
   * - ff_n40C_1v95
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_wready fall``
     - 1.945
     - 2.059
     - +0.115
   * - ff_n40C_1v95
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[1] fall``
     - 0.322
     - 0.164
     - -0.158
   * - ff_n40C_1v95
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 8 of 8
     - ``cfg_wstrb[1] rise``
     - 0.474
     - 0.985
     - +0.511
   * - ff_n40C_1v95
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 1 of 2
     - ``cfg_wvalid rise``
     - 0.260
     - 0.282
     - +0.023
   * - ff_n40C_1v95
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 0.686
     - 0.497
     - -0.189
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 2 of 2
     - ``clk_ain fall``
     - 0.873
     - 1.016
     - +0.143
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain fall``
     - 0.439
     - 0.422
     - -0.017
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 3.382
     - 4.031
     - +0.650
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 1 of 2
     - ``clk_ain rise``
     - 0.280
     - 0.294
     - +0.014
   * - ff_n40C_1v95
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, max
     - 2 of 2
     - ``clk_cfg_out rise``
     - 0.779
     - 0.760
     - -0.020
   * - ff_n40C_1v95
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, min
     - 2 of 2
     - ``clk_cfg_out rise``
     - 0.779
     - 0.759
     - -0.020
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 1.821
     - 1.716
     - -0.105
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - clock insertion, min
     - 2 of 2
     - ``clk_core rise``
     - 0.457
     - 0.438
     - -0.019
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 4.063
     - 4.129
     - +0.066
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core fall``
     - 1.114
     - 1.136
     - +0.022
   * - ff_n40C_1v95
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 8 of 8
     - ``out_chan[3] fall``
     - 2.107
     - 1.835
     - -0.272
   * - ff_n40C_1v95
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 8 of 8
     - ``out_chan[3] fall``
     - 2.105
     - 1.834
     - -0.271
   * - ff_n40C_1v95
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 47 of 48
     - ``out_data[22] fall``
     - 2.175
     - 1.866
     - -0.309
   * - ff_n40C_1v95
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 47 of 48
     - ``out_data[22] fall``
     - 2.173
     - 1.864
     - -0.309
   * - ff_n40C_1v95
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last rise``
     - 2.113
     - 1.847
     - -0.266
   * - ff_n40C_1v95
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last fall``
     - 2.087
     - 1.822
     - -0.265
   * - ff_n40C_1v95
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 1 of 2
     - ``out_ready rise``
     - 0.896
     - 0.835
     - -0.060
   * - ff_n40C_1v95
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 1 of 2
     - ``out_ready rise``
     - 0.014
     - 0.049
     - +0.035
   * - ff_n40C_1v95
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 123 of 128
     - ``out_time[38] rise``
     - 2.108
     - 1.802
     - -0.306
   * - ff_n40C_1v95
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 123 of 128
     - ``out_time[38] rise``
     - 2.107
     - 1.800
     - -0.307
   * - ff_n40C_1v95
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid rise``
     - 2.055
     - 1.894
     - -0.160
   * - ff_n40C_1v95
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid rise``
     - 2.054
     - 1.893
     - -0.160
   * - ff_n40C_1v95
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_wck_strobe rise``
     - 1.961
     - 2.086
     - +0.124
   * - ff_n40C_1v95
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_wck_strobe rise``
     - 1.960
     - 2.084
     - +0.123
   * - ff_n40C_1v95
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 119 of 128
     - ``ref_ptp_time[0] fall``
     - 0.315
     - 0.757
     - +0.442
   * - ff_n40C_1v95
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 122 of 128
     - ``ref_ptp_time[30] fall``
     - -0.455
     - 0.055
     - +0.509
   * - ff_n40C_1v95
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 1 of 2
     - ``ref_pulse fall``
     - 0.684
     - 0.604
     - -0.080
   * - ff_n40C_1v95
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse fall``
     - 0.640
     - 0.695
     - +0.054
   * - ff_n40C_1v95
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 57 of 64
     - ``ref_timecode[6] fall``
     - 0.388
     - 0.692
     - +0.305
   * - ff_n40C_1v95
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 57 of 64
     - ``ref_timecode[6] fall``
     - -0.133
     - -0.447
     - -0.314
   * - ff_n40C_1v95
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 1 of 2
     - ``rst_ain_n fall``
     - 0.180
     - 0.156
     - -0.024
   * - ff_n40C_1v95
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 1 of 2
     - ``rst_ain_n fall``
     - 0.231
     - 0.193
     - -0.038
   * - ff_n40C_1v95
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n fall``
     - -0.101
     - -0.218
     - -0.117
   * - ff_n40C_1v95
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.440
     - -0.511
     - -0.071
   * - ff_n40C_1v95
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n fall``
     - -0.411
     - -0.456
     - -0.044
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 0.452
     - 0.606
     - +0.154
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 0.225
     - 0.358
     - +0.133
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 0.772
     - 0.693
     - -0.079
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en rise``
     - 0.461
     - 0.592
     - +0.131
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] fall``
     - 0.421
     - 0.299
     - -0.122
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_in[7] fall``
     - -0.272
     - -0.101
     - +0.172
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 13 of 14
     - ``scan_in[1] rise``
     - 0.920
     - 0.634
     - -0.286
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 14 of 14
     - ``scan_in[1] rise``
     - -0.721
     - -0.414
     - +0.307
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 2 of 2
     - ``scan_out[7] fall``
     - 1.586
     - 1.802
     - +0.216
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 2 of 2
     - ``scan_out[7] fall``
     - 1.586
     - 1.802
     - +0.216
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 14 of 14
     - ``scan_out[6] fall``
     - 2.307
     - 2.854
     - +0.547
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 14 of 14
     - ``scan_out[6] fall``
     - 2.305
     - 2.854
     - +0.549

No pin or arc was added or removed at any corner.

The spare cells stand in islands beside the control and configuration
logic, where the ECOs of releases 1.2 and 1.3 fell (the AXI slave, the
stream control and lock detector, the output stage, the input capture and
FIFO), and beside each MAC lane cluster and the history-store logic (release build of 2.0: 566 cells in 13 islands, 65 in each of the four control islands and 34 in each lane and the interpolator island, with 73 tie cells; positions in the run record *Release 2.0: one-pass base-layer build with spare-cell islands*). Their gate inputs are tied through tie cells of their island and
their outputs are left open. The spare flops are scan flops on the chains of
their clock. A later functional change of the block uses them by metal
alone: the block is changed on the layers that *Fulda-ASRC specification*,
Spare cells, allows, signed off again with those layers and the rest of the
layout held frozen, and handed over with the same abstract and pins. The
chip then replaces only those layers of the block. Release 2.1 was such a
change, with 20 spares on 2.0's layout. Release 2.2 places the islands
again from the same plan, with every spare free.

clk_ain arcs against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The audio input arcs moved most from 1.3 to 2.0. Each is the clock arrival
at the capture register less the data path from the port, counted from the
``clk_ain`` edge at the block's pin. We split them in sta on each release's
hand-off netlist and parasitics at ss, one corner in each session, with the
models' own constraints and no input delay. Without the 50 ps hold
uncertainty, which the models leave out, the sums equal the models' tables
at their smallest slews to 1 ps. The table above reads them at buf_4's
slew, so ``ain_data[0]`` shows 0.705 and 2.120 ns there and 0.688 and
2.185 ns here.

.. list-table:: clk_ain arcs at ss_100C_1v60 in ns, release 1.3 rebuilt from commit 0966e80 and release 2.0 rebuilt to the routed DEF of its release build
   :header-rows: 1

   * - Arc
     - Clock at the register, 1.3 / 2.0
     - Data path, 1.3 / 2.0
     - Arc, 1.3 / 2.0
   * - ``ain_data[0]`` hold
     - 2.594 / 3.084
     - 1.369 / 0.362
     - 0.688 / 2.185
   * - ``ain_data[0]`` setup
     - 2.179 / 2.588
     - 1.451 / 0.453
     - 0.220 / -1.200
   * - ``ain_data[14]`` hold
     - 2.560 / 3.070
     - 0.487 / 0.512
     - 1.618 / 2.076
   * - ``ain_chan[1]`` hold
     - 2.584 / 3.084
     - 0.933 / 0.566
     - 1.099 / 1.993
   * - ``clk_ain`` period (input FIFO write path)
     - 2.687 / 3.139 at launch
     - 6.476 / 8.832
     - 8.551 / 10.929

Two things moved. The clk_ain tree below the input gate has two more levels
in 2.0 (8 cells from the gate to the sample registers against 6), so the
clock reaches them about 0.5 ns later. That adds about 0.5 ns to every ain
hold arc and takes about 0.4 ns from every setup arc. The data paths were
also buffered anew. ``ain_data[0]`` ran through four cells in 1.3, one of
them a buf_1 of 0.47 ns, and now runs through two large inverters on met3
and met4, so its shortest delay fell by 1.0 ns. Its first cell now stands
at the end of 314 um of wire from the pin, and the pin's own capacitance in
the model rose from 8.2 to 52.5 fF. Across the 24 data bits the hold arc
moved by -0.61 to +1.41 ns.

The period arc is not a port path. It is the input FIFO's write path from
the core-release synchronizer to the FIFO entries. In 2.0 it has 2.94 ns of
hold delay cells against 1.51 ns, a write-enable fan-out of six repeaters
against three, and a launch clock 0.45 ns later through the port-skew
delay chain. At 10.93 ns it stays far below the 40.69 ns of clk_ain.

The chip takes each bit's window from the models. For ``ain_data[0]``, the
bit that moved most, the data must be held up to 2.12 ns after the
``clk_ain`` edge at the block's pin at ss (0.71 ns in 1.3), and may arrive
up to 1.48 ns after that edge. The block's own sign-off is unchanged,
because its budgets count from the mean clk_ain arrival at its registers
(2.811 ns at ss, 2.356 ns in 1.3), which moved with the tree. Release 2.1
reroutes none of these nets (``make handoff-compare`` against 2.0's views moved no clk_ain arc by 10 ps or more).

Clocks
------

The chip provides two clocks. ``clk_core`` runs at 75 MHz (13.333 ns) and
enters on the north edge. ``clk_ain`` runs at 24.576 MHz (40.690 ns), enters
on the west edge and may be asynchronous to ``clk_core``. The constraints
assume that a sky130_fd_sc_hd__buf_4 drives each clock port, as every other
input. Inside the block the registers on port paths see ``clk_core``
3.885, 2.069 and 1.389 ns after
its edge at the port, and ``clk_ain`` 2.909, 1.554 and 1.037 ns after its edge (means over the port
registers, sign-off of the release build of 2.0). Release 1.3 had 3.770,
2.020 and 1.361 ns for ``clk_core``, and 2.456, 1.314 and 0.880 ns for
``clk_ain``.

The block divides ``clk_core`` by two for its configuration bus and sends that
clock out on ``clk_cfg_out`` at the south edge (37.5 MHz, 26.667 ns). Its
rising edges follow every second rising edge of ``clk_core``, late by the
latency in the table under `Port timing`_. The AXI4-Lite master must be
clocked from ``clk_cfg_out``, because every budget of the ``cfg_*`` ports
counts from the rising edge of ``clk_cfg_out`` at the block's pin:

* The master's outputs must reach the block's pins within 12.0 ns of that
  edge. Its own clock insertion delay behind ``clk_cfg_out`` counts into
  these 12.0 ns. They may change right after the edge, since the block's hold
  is met with no external delay.
* The block's outputs reach its pins so that 12.0 ns of the period remain for
  the master's wires and setup, with the master's clock insertion delay in
  its favour. They change no earlier than the edge at the pin, so the
  master's hold time, plus its clock insertion delay, less its wire delay,
  must not exceed 0 ns.
* ``clk_cfg_out`` stops low while ``rst_core_n`` and ``rst_cfg_n`` are both
  asserted (as the block sees them, two ``clk_core`` edges late). Its last
  rising edge comes at most three ``clk_core`` edges after the later of the
  two falls. A reset of one domain alone never stops it. The master gets no
  clock edge during the joint reset, so it must reset asynchronously or stay
  in reset until ``clk_cfg_out`` runs again.

Resets
------

The three resets ``rst_core_n`` (north), ``rst_ain_n`` (west) and
``rst_cfg_n`` (south) are active low. Each is asserted asynchronously and
released through a two-stage synchronizer on its own domain's clock, so the
chip needs no synchronizer of its own and may drive them from any clock or
none. A reset must be held for at least 8 ``clk_ain`` cycles (326 ns) with
all clocks running, and at power-up all three are asserted together. Each
domain leaves reset at the second edge of its own clock after its port rises.
The AXI ready signals can rise at the third ``clk_cfg_out`` edge after
``rst_cfg_n`` rises. What each reset alone does, and the first cycles after
it, are given in *Fulda-ASRC interface* (Resets).

The constraints give each reset port no hold check and a bound of 13.333 ns
from the pin to its synchronizers, counted without clock latency. The chip
need not time the release of a reset against a clock. The fall is seen at
once, and from release 1.3 the core reset's fall also withdraws the AXI
ready signals. A fall of ``rst_core_n`` or ``rst_cfg_n`` within the recovery
time of a ``clk_cfg_out`` edge leaves the handshake at that edge undefined,
so the master may see a transfer that the block did not take. The chip
avoids this by asserting those two resets from a flop on ``clk_core`` or on
``clk_cfg_out``, or only while the AXI master has no access in progress,
as an AXI master in its own reset has none. In test mode the resets pass
straight through their synchronizers, so they must stay high while the
chains shift.

Pins
----

The pins stand on the edge that faces the logic behind them: the audio input
on the west, the reference inputs and ``rst_core_n`` on the north edge over
the west column, the output frames on the east, and the test ports and the
configuration bus on the south. ``clk_core`` enters on met4 over the gap
between the second and third north history SRAMs, right above the root clock
gates, and ``clk_cfg_out`` leaves on met4 at the same x on the south edge.
``clk_core`` and ``clk_ain`` have pins 0.6 um wide, twice the minimum width,
to take clock wires at the double width of the long-life clock rule. The chip
should route both clocks at that width.

Every signal pin keeps release 1.0's position, layer and size. The flow
places each pin from a table written from release 1.0's abstract
(``flow/pins_release_1_0.tsv``), and ``make handoff-check`` compares the
abstract of each build with that table to 0.005 um, so a chip routed to
release 1.0's abstract connects to every later release unchanged.

.. Pins: written by scripts/handoff_pins.py, do not edit by hand.

.. list-table:: Signal pins of the release build of 2.1 (commit b2f7952), um, from the abstract
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pin size
     - From, to
     - Least pitch on one layer
   * - north
     - 99: ``rst_core_n``, ``ref_timecode``, ``ref_pulse``, ``ref_ptp_time``, ``clk_core``
     - met2 0.14 x 0.49 (98), met4 0.6 x 2 (1)
     - 312.11 to 1,838.62
     - 0.92
   * - east
     - 96: ``out_time``, ``out_wck_strobe``, ``out_chan``, ``out_ready``, ``out_data``, ``out_valid``, ``out_last``
     - met3 0.8 x 0.3 (96)
     - 661.30 to 1,172.66
     - 1.36
   * - south
     - 128: ``test_mode``, ``scan_out``, ``scan_in``, ``scan_en``, ``cfg_wdata``, ``cfg_araddr``, ``cfg_awaddr``, ``cfg_awready``, ``cfg_rresp``, ``cfg_bresp``, ``cfg_rdata``, ``rst_cfg_n``, ``cfg_rvalid``, ``cfg_arready``, ``cfg_bready``, ``cfg_bvalid``, ``cfg_arvalid``, ``cfg_rready``, ``cfg_wstrb``, ``clk_cfg_out``, ``cfg_wvalid``, ``cfg_awvalid``, ``cfg_wready``
     - met2 0.14 x 0.48 (127), met4 0.3 x 0.8 (1)
     - 184.23 to 3,269.91
     - 0.92
   * - west
     - 31: ``rst_ain_n``, ``ain_data``, ``ain_chan``, ``clk_ain``, ``ain_valid``
     - met3 0.8 x 0.3 (30), met3 2 x 0.6 (1)
     - 1,278.74 to 1,474.58
     - 1.36

.. list-table:: Supply pins of the release build of 2.1 (commit b2f7952), um, from the abstract
   :header-rows: 1

   * - Net
     - Pins
     - Layer and pin size
     - Centres, lowest first
     - Pitch
   * - VDD
     - 104: 52 west, 52 east
     - met5 4 x 3.2
     - 52.28 to 2,163.68
     - 41.4
   * - VSS
     - 106: 53 west, 53 east
     - met5 4 x 3.2
     - 31.58 to 2,184.38
     - 41.4

.. End of the pins.

Port timing
-----------

Every input is driven by sky130_fd_sc_hd__buf_4 and every output drives 20 fF.
A budget is the external delay that the chip may use. It counts from the mean
clock arrival at the block's port registers, which is the block's clock
latency (under `Clocks`_) after the edge at its clock pin. Chip registers on
these ports that are clocked earlier or later than that gain or lose the
difference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget, max and min
   * - ``ain_valid``, ``ain_chan``, ``ain_data``
     - west
     - clk_ain
     - input 18.0 and 0.0 ns
   * - ``ref_pulse``, ``ref_timecode``, ``ref_ptp_time``
     - north
     - clk_core
     - input 5.3 and 0.0 ns
   * - ``out_valid``, ``out_chan``, ``out_data``, ``out_last``, ``out_time``,
       ``out_wck_strobe``
     - east
     - clk_core
     - output 6.7 and 0.0 ns
   * - ``out_ready``
     - east
     - clk_core
     - input 6.7 and 0.0 ns
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - south
     - clk_cfg_out at its pin
     - input and output 12.0 and 0.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - clk_core, clk_ain for chain 7
     - half the period: 6.667 ns in operation, 20.0 ns in shift

The hand-off SDC writes each budget as a plain number that counts from the
clock edge at the port. An input's -max delay is the budget plus the late
clock arrival at the port register nearest the mean, and its -min delay the
budget plus the early arrival there. An output's delays take the same
arrivals off. For ``ref_pulse`` at ss, 5.3 ns and a late arrival of 4.322 ns
give 9.622 ns. The numbers therefore differ by corner, and each corner has an
SDC of its own. Flat timing of the netlist with these SDCs gave the slack of
the sign-off's own constraints on every port, to the picosecond (table below).

The timing models are checked against flat timing of the routed netlist with
its parasitics and the sign-off's constraints, one corner loaded per session
(``make handoff-timing``). The model is read there through a wrapper netlist,
with its own hand-off SDC. The flat sessions traced every path of every port.
No port path of release 1.3's build passed through an SRAM, so none of its
figures rested on the SRAMs' typical-only view (none at ss or ff in the release build of 2.0 either). The script wrote the
tables below.

.. Port timing: written by scripts/handoff_timing.py, do not edit by hand.

.. list-table:: Port slack of the release build of 2.1 (commit b2f7952) in ns, mode func: flat timing of the netlist and the timing model
   :header-rows: 1

   * - Interface
     - Port
     - Corner
     - Setup, flat
     - Setup, model
     - Hold, flat
     - Hold, model
   * - west
     - ``ain_valid``
     - ss_100C_1v60
     - 15.075
     - 15.080
     - 0.897
     - 0.899
   * - west
     - ``ain_valid``
     - ff_n40C_1v95
     - 19.445
     - 19.447
     - 0.387
     - 0.389
   * - west
     - ``ain_data[23]``
     - ss_100C_1v60
     - 19.326
     - 19.334
     - 0.625
     - 0.638
   * - west
     - ``ain_data[23]``
     - ff_n40C_1v95
     - 20.901
     - 20.903
     - 0.201
     - 0.207
   * - west
     - ``rst_ain_n``
     - ss_100C_1v60
     - 11.576
     - 12.672
     - no path
     - no path
   * - west
     - ``rst_ain_n``
     - ff_n40C_1v95
     - 12.696
     - 13.113
     - no path
     - no path
   * - north
     - ``ref_pulse``
     - ss_100C_1v60
     - 1.001
     - 1.006
     - 1.589
     - 1.597
   * - north
     - ``ref_pulse``
     - ff_n40C_1v95
     - 5.429
     - 5.432
     - 0.601
     - 0.604
   * - north
     - ``rst_core_n``
     - ss_100C_1v60
     - 10.409
     - 14.070
     - no path
     - no path
   * - north
     - ``rst_core_n``
     - ff_n40C_1v95
     - 12.372
     - 13.758
     - no path
     - no path
   * - east
     - ``out_ready``
     - ss_100C_1v60
     - 1.059
     - 1.064
     - 0.945
     - 0.947
   * - east
     - ``out_ready``
     - ff_n40C_1v95
     - 4.734
     - 4.736
     - 0.380
     - 0.381
   * - east
     - ``out_data[23]``
     - ss_100C_1v60
     - 4.320
     - 4.309
     - 1.458
     - 1.462
   * - east
     - ``out_data[23]``
     - ff_n40C_1v95
     - 5.695
     - 5.694
     - 0.386
     - 0.388
   * - south
     - ``cfg_awvalid``
     - ss_100C_1v60
     - 8.914
     - 8.768
     - 1.487
     - 1.374
   * - south
     - ``cfg_awvalid``
     - ff_n40C_1v95
     - 12.540
     - 12.509
     - 0.504
     - 0.485
   * - south
     - ``cfg_rdata[0]``
     - ss_100C_1v60
     - 9.305
     - 9.154
     - 2.814
     - 2.672
   * - south
     - ``cfg_rdata[0]``
     - ff_n40C_1v95
     - 12.562
     - 12.533
     - 0.962
     - 0.930
   * - south
     - ``rst_cfg_n``
     - ss_100C_1v60
     - 8.646
     - 11.274
     - no path
     - no path
   * - south
     - ``rst_cfg_n``
     - ff_n40C_1v95
     - 11.804
     - 12.676
     - no path
     - no path
   * - scan
     - ``scan_in[0]``
     - ss_100C_1v60
     - 2.693
     - 2.699
     - 1.280
     - 1.290
   * - scan
     - ``scan_in[0]``
     - ff_n40C_1v95
     - 5.241
     - 5.243
     - 0.522
     - 0.526
   * - scan
     - ``scan_out[7]``
     - ss_100C_1v60
     - 16.509
     - 16.496
     - 2.116
     - 2.119
   * - scan
     - ``scan_out[7]``
     - ff_n40C_1v95
     - 18.275
     - 18.275
     - 0.698
     - 0.700

.. list-table:: Slack differences over every timed port of the release build of 2.1 (commit b2f7952), ns
   :header-rows: 1

   * - Corner
     - Check
     - Flat, hand-off SDC against the sign-off's, largest
     - Model better than flat, most, bounded ports aside
     - Model worse than flat, most
     - Model better than flat, bounded ports
   * - ss_100C_1v60
     - setup
     - 0.000
     - 0.008 (``ain_data[5]``)
     - 0.169 (``cfg_wdata[16]``)
     - 3.661 (``rst_core_n``)
   * - ss_100C_1v60
     - hold
     - 0.000
     - 0.016 (``ain_data[19]``)
     - 0.146 (``cfg_rdata[28]``)
     - none
   * - ff_n40C_1v95
     - setup
     - 0.000
     - 0.003 (``ref_pulse``)
     - 0.037 (``cfg_wdata[19]``)
     - 1.386 (``rst_core_n``)
   * - ff_n40C_1v95
     - hold
     - 0.000
     - 0.006 (``ain_data[19]``)
     - 0.032 (``cfg_rdata[0]``)
     - none

.. list-table:: Rising edge of clk_cfg_out at its pin in the release build of 2.1 (commit b2f7952), ns after the clk_core edge
   :header-rows: 1

   * - Corner
     - Early
     - Late
   * - ss_100C_1v60
     - 2.059
     - 2.449
   * - ff_n40C_1v95
     - 0.742
     - 0.820

.. list-table:: Port delays of the functional hand-off SDC of the release build of 2.1 (commit b2f7952), max and min in ns
   :header-rows: 1

   * - Port
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``ain_valid``
     - clk_ain
     - 21.169, 2.663
     - 19.638, 1.482
     - 19.089, 0.986
   * - ``ref_pulse``
     - clk_core
     - 9.523, 3.547
     - 7.473, 1.966
     - 6.760, 1.321
   * - ``out_ready``
     - clk_core
     - 10.923, 3.547
     - 8.873, 1.966
     - 8.160, 1.321
   * - ``out_valid``
     - clk_core
     - 2.477, -3.547
     - 4.527, -1.966
     - 5.240, -1.321
   * - ``cfg_awvalid``
     - clk_cfg_out
     - 12.000, 0.000
     - 12.000, 0.000
     - 12.000, 0.000
   * - ``cfg_rdata[0]``
     - clk_cfg_out
     - 12.000, 0.000
     - 12.000, 0.000
     - 12.000, 0.000
   * - ``scan_in[0]``
     - clk_core
     - 10.890, 3.547
     - 8.840, 1.966
     - 8.127, 1.321
   * - ``scan_out[7]``
     - clk_ain
     - 17.176, -2.663
     - 18.707, -1.482
     - 19.256, -0.986

.. End of the port timing.

On the data ports of ``clk_core`` and ``clk_ain``, inputs and outputs, the
model is at most 0.016 ns better and
0.032 ns worse than flat timing (release 1.3:
0.033 and 0.037 ns). The two differ in three places, each for a known
reason:

* The resets. Their bound of 13.333 ns counts without clock latency, while
  the model has the clock latency of the synchronizers folded into its setup
  arcs, so the model reads better than flat timing by about that latency (up
  to 3.661 ns at ss, against 3.437 ns
  in release 1.3). Use flat timing for the resets, or treat them as
  asynchronous at the chip, as the block does.
* The configuration ports. Inside the block their registers run on the
  divided clock, which the model cannot show: it relates them to
  ``clk_core``. Its SDC gives back the divided period with multicycle paths
  and the divided clock's uncertainty from ``clk_cfg_out`` to ``clk_core``.
  Flat timing also takes back the pessimism of the ``clk_core`` trunk that
  ``clk_cfg_out`` and the divided clock share, which the model cannot. The
  model is therefore worse on these ports, by 0.135 to 0.169 ns in setup and 0.099 to 0.146 ns in hold at ss, and up to 0.038 ns at ff (release 1.3: 0.137 to 0.198 ns in setup and 0.079 to
  0.151 ns in hold at ss, and up to 0.051 ns at ff).
* The outputs, before a correction. Both model writers that were tried left
  the aging and OCV derates out of the clock-to-output and clock arcs, though
  their setup and hold arcs carry them. On route-21 that made the models up
  to 1.013 ns better than flat timing at ss (``scan_out``). Each model's SDC
  therefore puts the corner's cell derates on the model's delay arcs, which
  brings the outputs to within 0.032 ns (``scan_out[6]`` at ss)
  of flat timing (release 1.3: 0.037 ns).

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.8 V. Its supply pins are the
last 4 um of each met5 strap at the west and east edges (table under
`Pins`_), and the chip's grid must join the block there, on both edges and at
every strap. The sign-off analysed the block's static drop with its feed
points at these strap ends alone (``signoff/asrc.toml``, written from the
floorplan by ``scripts/power_sources.py``). It took each instance's power from
the workload run at tt, 57.0 mW and 31.7 mA in all (release 1.3: 57.4 mW, 31.9 mA), with every SRAM at 5.25 mW:
the 5 mW that the requirements set for an active SRAM plus its typical view's
own figure. The ten SRAMs thus make 52.5 mW of the total by a set figure
rather than a measured one, so the drop below is an estimate.

.. list-table:: Static drop from the strap ends, sign-off of the release build of 2.0, estimate
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Worst point
     - Left for the chip's grid, of 3% (54 mV)
   * - VDD
     - 3.48 mV, 0.193% (releases 1.0 to 1.3: 3.48 mV, 0.19%)
     - history SRAM 5 (``u_history/gen_sram[5]``) at (1476.83, 234.48) um
     - 50.5 mV, 2.81%
   * - VSS
     - 3.43 mV, 0.190% (releases 1.0 to 1.3: 3.43 mV, 0.19%)
     - history SRAM 1 (``u_history/gen_sram[1]``) at (1476.83, 1966.38) um
     - 50.6 mV, 2.81%

The drops add, so the chip's grid must hold every strap end within the
remainder on each rail, with the block's current drawn there.

Keep-outs
---------

The abstract blocks the wells, li1 and met1 to met4 over the whole die, so
the chip places no cell and routes no signal below met5 over the block. On
met5 only the 105 supply straps are blocked, 3.2 um wide and running east to
west from x = 4 um to x = 3,285.92 um, with VDD and VSS alternating every
20.7 um. The chip's met5 may run east to west in the 17.5 um gaps between
them. The chip's own met4 straps must stop at the die edge. The signal pins
are reached from outside the die on their own layer (table under `Pins`_). No
chip-level route to the pins has been tried.

Test mode and scan
------------------

``test_mode`` is static. It is low in operation, as the functional
constraints and the timing models assume. High, it opens every clock gate
through its test enable, so the configuration clock equals ``clk_core``, and
it passes each reset port straight through its synchronizer. ``scan_en`` is
low in operation and selects shift when high.

A test runs with ``test_mode`` high, every reset port high, and ``clk_core``
and ``clk_ain`` both at 25 MHz (40 ns) from the tester. ``scan_en`` is high
while the chains shift and low for a capture cycle at the same rate. The
shift mode is signed off with ``scan_en`` held high. Capture at speed is not
a mode of this block, and no mode times the paths that ``test_mode`` changes.
Scan inputs and outputs have half the shift period, 20.0 ns, as budgets
against the mean clock arrival, and the hand-off's shift SDCs write them as
numbers like the functional ones.

.. list-table:: Scan chains of the release build of 2.0, from its scan shift check
   :header-rows: 1

   * - Chain
     - Ports
     - Clock in shift
     - Flops
   * - 0 to 6
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - clk_core (clk_core and clk_cfg registers)
     - 826 on chains 0 to 2 and 4 to 6, 854 on chain 3 (release 1.0: 819 each and 820 on chain 6)
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_ain
     - 273 (release 1.0: 273)

A full load of the longest chain takes 854 cycles, 34.2 us at 25 MHz (release 1.0: 820 cycles, 32.8 us). The scan ports stand on the
south edge between x = 184 um and x = 200 um.

Views
-----

``make handoff`` writes every view from the routed DEF of the final stage,
the database that the sign-off reads, into ``build/handoff/``. A view is
written again only when the DEF, its script or its inputs change, and each
corner has sessions of its own with only that corner loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``asrc.gds``
     - the block's GDS with the SRAMs merged, pins on the drawing datatype
     - the flow's stream
   * - ``asrc.lef``
     - abstract: signal pins, the VDD and VSS pins at the strap ends, and the
       blockages under `Keep-outs`_
     - the layout tool
   * - ``asrc.v``, ``asrc.pg.v``
     - routed netlist without and with supply connections; only the second
       keeps the tap, fill and decap cells
     - the layout tool
   * - ``asrc_CORNER.spef``
     - parasitics with the kit's maximum (ss), nominal (tt) or minimum (ff)
       RC rules
     - openroad
   * - ``asrc_CORNER.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95, with the
       grade's derates in its setup and hold arcs
     - the layout tool
   * - ``asrc_MODE_CORNER.sdc``
     - the block's constraints for the netlist in mode func or shift, as the
       sign-off read them, with port delays as numbers
     - sta
   * - ``asrc_model_MODE_CORNER.sdc``
     - the same constraints for the model: clocks at its ports, the derates
       on its delay arcs, and the multicycle paths of the divided clock
     - sta

The RC rules are the kit's OpenRCX rules in their Calibre-derived form. They
hold no via resistance, so the cut layers take the values per cut of the
kit's Magic technology file, as in the sign-off. The models are written from
the functional constraints without their ``set_driving_cell`` line, because
the model would otherwise count the clock port's driving cell into every arc.
They leave out the exceptions that end at a clock (the ``clk_ain``
crossings), which can only make them tighter.

The parasitics and constraints come from openroad and sta because the layout
tool was seen to differ from the sign-off on route-21. Its extraction gave
698.1 pF of wire capacitance at ss where the sign-off's gave 648.2 pF on the
same nets, and setup slack of -0.032 ns where the sign-off found +0.187 ns.
With the sign-off's parasitics its timer read a removal check (from the
``clk_ain`` reset synchronizer to ``sample_valid``) at 0.307 ns that the
sign-off read at 0.825 ns. On release 1.0's build, the openroad extraction
of the hand-off gave the sign-off's capacitance on each of the 45,763 nets at
all three corners (595.6 pF of wire at ss), and flat timing in sta with the
hand-off's netlist and parasitics gave the sign-off's worst slacks (setup
+0.350 ns at ss and hold +0.137 ns at ff). On the release build of 2.0:
flat timing with the hand-off's views (``make handoff-timing``) gave setup +0.658 ns at ss and hold +0.127 ns at ff, the sign-off's figures; the net-by-net capacitance comparison was not run on 2.0.

At the end, ``make handoff`` checks the views. The port check compares the
ports of the LEF, every model, both netlists and every SPEF with those of
``rtl/asrc.sv``. The SDC check reads each of the twelve hand-off SDCs in a
plain sta session, with the netlist and the cell Liberty of its corner or
with the model and a wrapper netlist, and fails on any warning or error while
reading, on any SDC that sources a file, reads the environment or names the
sign-off's installation, and on any SDC in the folder that it did not
write. It also reads two spoiled copies, one that sources the sign-off's
SDC procedures and one with a misspelt port, and fails unless both fail. On the
release build of 2.0 the port check passed 13 of 13 items (354 port bits of ``asrc`` in every view, 354 signal pins as in release 1.0's table, spoiled copies refused) and the SDC check 12 of 12 files read alone, both spoiled copies refused. On 1.3's build they passed 13 of 13 items and read
12 of 12 files.

``make handoff-timing DOC=doc/integration.rst HANDOFF_RUN_NAME=route-NN``
writes the pin and port timing tables of this note again from the views of
that run. For this note it ran on the views of the release build of 2.1
(``HANDOFF=`` naming that checkout's ``build/handoff``), with ``DOC``
naming this file, and the run name written without spaces and spelled out
afterwards, because the rule passes it to the scripts unquoted. ``make handoff-compare``
takes the same two variables for the table of Liberty arcs.

SRAM timing views
-----------------

The kit gives sky130_sram_2kbyte_1rw1r_32x512_8 a Liberty view at
TT_1p8V_25C only. Every corner, the sign-off's and the hand-off's, uses that
view with 10% of OCV derate on the SRAMs and the 8% aging on top at ss, so
any figure of a path through an SRAM at ss or ff is an estimate. The run-time
copy of the view drops the kit's 0.04 ns transition limit on the address and
mask pins, which no cell of the kit meets, and the SDC's 0.75 ns limit holds
there instead. Where no port path passes through an SRAM (under `Port
timing`_), the models' arcs do not depend on that view, but the block's
internal timing at ss and ff does.

What must not change
--------------------

* The chip routes no signal over the block on met1 to met4 and places no
  cell on it. On met5 it may route between the straps, as the abstract shows.
* The supply feeds stay at the strap ends on both edges. Feeding the straps
  elsewhere, or leaving one edge out, changes the drop that the block was
  signed off with.
* The port budgets, drive and load above are what the block was closed
  against. A chip that needs more time at a port must have the block closed
  again, not the budget in the SDC changed.
* The AXI4-Lite master is clocked from ``clk_cfg_out``, and ``test_mode``
  and ``scan_en`` stay low outside test.
* The block's views are used as ``make handoff`` writes them. A change to the
  block, its constraints or its views goes through its own flow and sign-off.
