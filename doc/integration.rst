Fulda-ASRC integration
======================

Fulda-ASRC is one hardened block, ``asrc``, on sky130hd. It goes into the chip
as a macro of 3,289.92 x 2,200.48 um that contains its own clock trees, ten
SRAMs and a power grid up to met5. The chip can time it flat, from its netlist
and parasitics, or through its Liberty timing models. The ports and their
behaviour are specified in *Fulda-ASRC interface*, and the floorplan, clock
structure and power grid in *Fulda-ASRC specification*.

The figures in this note come from the release build of 2.3 (commit
40c5f33), a fresh clone of that commit built from an empty build folder,
and from the hand-off views that it wrote. Release 2.3 is a base-layer
build from ``rtl/``, so every layer of the layout is new, while the
outline, the pins and the ports stay those of release 1.0. The sign-off of
that build ended ``SIGNOFF PASS asrc: 30 passed``. Every project check
that ``make signoff`` runs passed on it except the idle power check. Idle
power of the standard cells is 15.2% of full load (0.752 against 4.953 mW,
spares in), over the 15% limit, so ``make check-power`` fails. The
sign-off's electrical check does not hold the clock trees to the grade's
0.40 ns, so the project's own check of clock-network transitions stands
in for it. That check finds 0 of 8,465 clock-network pins over 0.40 ns at
ss, tt and ff.
The tables that scripts write name the run they were written from, and a later
run replaces them. What releases 2.0 to 2.2 changed at the ports is kept
below for a chip that carries one of them. Their layouts are described in
*Fulda-ASRC release history*.

Release 2.3 at the ports
------------------------

Release 2.3 is built in one pass from ``rtl/``, which holds every fix of
release 2.2 and the fix of R32. Chip integration sees these changes against
2.2:

* One behaviour at the ports and in the registers changes, as the table
  below says. There is no new port, register or STATUS bit, and every reset
  value is that of 2.2.
* Every layer of the block is new, the base layers included, so the chip
  takes the whole GDS of 2.3. No mask of an earlier release can be kept.
* The outline, the pins and the ports are those of release 1.0. The flow
  places every pin from 1.0's table, and ``make handoff`` found 354 of 354
  signal pins equal to it.
* The clock trees, the placement and the routing are new, so the timing
  models, parasitics and netlists are new too. The chip must time 2.3
  again with its own views.
* These views replace those of the first release build of 2.3 (commit
  8518b18). Only the layout flow changed between the two, so every layer
  of the GDS is new again, while the ports, pins, outline, registers and
  function are those of 8518b18. A chip that took the views of 8518b18
  takes every view again.

.. list-table:: What the chip sees change in release 2.3
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Release 2.2
     - Release 2.3
   * - R32
     - A start-up increment a few percent off the input's ratio, more
       than about 2^(1 - KP), is never taken out. Such an increment comes
       from a first ``T16`` that reads long, after a late input frame or a
       stop of ``clk_ain``. The stream then stays muted in LOCKING and
       re-centres again and again until ``CTRL.enable`` is cleared.
     - The loop takes out a start-up increment up to 9.4% off, and the
       stream goes on to FILL and PLAY (*Fulda-ASRC specification*, Ratio
       loop).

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
``build/handoff/work/compare/liberty_arcs.tsv``.

The table compares 2.3's models with the hand-off views of the release
build of 2.2 (commit a9b2318). Since every layer is new, most arcs moved:
1,357, 1,314 and 1,293 of 1,397 at ss, tt and ff. The largest change at ss
is the setup arc of ``cfg_wvalid``, from 4.577 to 1.067 ns.

.. Liberty arcs: written by scripts/compare_liberty.py, do not edit by hand.

.. list-table:: Liberty arcs of the release build of 2.3 (commit 40c5f33) against release 2.2 that moved by 10 ps or more, ns, at the driver's slew and 20 fF past the pin
   :header-rows: 1

   * - Corner
     - Pins
     - Related pin
     - Arc
     - Moved, of arcs
     - Moved most
     - Release 2.2
     - Release 2.3
     - Change
   * - ss_100C_1v60
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.053
     - 1.842
     - +1.789
   * - ss_100C_1v60
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.830
     - -1.269
     - -2.100
   * - ss_100C_1v60
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 45 of 48
     - ``ain_data[7] rise``
     - 1.058
     - 1.845
     - +0.787
   * - ss_100C_1v60
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 46 of 48
     - ``ain_data[17] fall``
     - -0.107
     - -1.009
     - -0.902
   * - ss_100C_1v60
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``ain_valid rise``
     - 1.306
     - 1.113
     - -0.193
   * - ss_100C_1v60
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid rise``
     - 2.042
     - 2.534
     - +0.491
   * - ss_100C_1v60
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 22 of 22
     - ``cfg_araddr[11] fall``
     - -0.272
     - 0.539
     - +0.812
   * - ss_100C_1v60
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[11] fall``
     - 6.955
     - 4.898
     - -2.058
   * - ss_100C_1v60
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready rise``
     - 4.948
     - 4.694
     - -0.254
   * - ss_100C_1v60
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready rise``
     - 4.947
     - 4.690
     - -0.257
   * - ss_100C_1v60
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.531
     - 0.356
     - -0.176
   * - ss_100C_1v60
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid fall``
     - 1.998
     - 1.088
     - -0.910
   * - ss_100C_1v60
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 22 of 22
     - ``cfg_awaddr[10] rise``
     - 0.114
     - 0.865
     - +0.752
   * - ss_100C_1v60
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_awaddr[11] fall``
     - 6.569
     - 4.758
     - -1.811
   * - ss_100C_1v60
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_awready fall``
     - 5.995
     - 5.901
     - -0.094
   * - ss_100C_1v60
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_awready fall``
     - 5.994
     - 5.900
     - -0.094
   * - ss_100C_1v60
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid fall``
     - 1.619
     - 0.560
     - -1.059
   * - ss_100C_1v60
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 2.582
     - 1.101
     - -1.481
   * - ss_100C_1v60
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready fall``
     - 0.940
     - 0.696
     - -0.244
   * - ss_100C_1v60
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready fall``
     - 0.195
     - 0.542
     - +0.348
   * - ss_100C_1v60
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 5.736
     - 5.614
     - -0.122
   * - ss_100C_1v60
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 5.730
     - 5.609
     - -0.122
   * - ss_100C_1v60
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid fall``
     - 4.590
     - 5.343
     - +0.753
   * - ss_100C_1v60
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid fall``
     - 4.585
     - 5.342
     - +0.757
   * - ss_100C_1v60
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 62 of 64
     - ``cfg_rdata[15] rise``
     - 4.992
     - 6.682
     - +1.690
   * - ss_100C_1v60
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 62 of 64
     - ``cfg_rdata[15] rise``
     - 4.989
     - 6.679
     - +1.689
   * - ss_100C_1v60
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready fall``
     - 0.562
     - 0.350
     - -0.212
   * - ss_100C_1v60
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready fall``
     - 0.622
     - 0.936
     - +0.314
   * - ss_100C_1v60
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 5.732
     - 5.608
     - -0.124
   * - ss_100C_1v60
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 5.726
     - 5.602
     - -0.124
   * - ss_100C_1v60
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 4.590
     - 5.651
     - +1.061
   * - ss_100C_1v60
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 4.588
     - 5.650
     - +1.063
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 63 of 64
     - ``cfg_wdata[22] fall``
     - 0.623
     - 1.824
     - +1.201
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 64 of 64
     - ``cfg_wdata[30] rise``
     - 1.427
     - 3.678
     - +2.251
   * - ss_100C_1v60
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_wready fall``
     - 5.589
     - 5.785
     - +0.196
   * - ss_100C_1v60
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_wready fall``
     - 5.589
     - 5.785
     - +0.196
   * - ss_100C_1v60
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[1] rise``
     - 0.643
     - 0.973
     - +0.330
   * - ss_100C_1v60
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 8 of 8
     - ``cfg_wstrb[0] rise``
     - 3.317
     - 2.665
     - -0.652
   * - ss_100C_1v60
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid fall``
     - -0.118
     - 0.588
     - +0.706
   * - ss_100C_1v60
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 4.577
     - 1.067
     - -3.510
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 1 of 2
     - ``clk_ain rise``
     - 2.405
     - 2.448
     - +0.043
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain rise``
     - 1.155
     - 1.204
     - +0.049
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 8.436
     - 9.326
     - +0.890
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 2 of 2
     - ``clk_ain fall``
     - 1.025
     - 0.962
     - -0.063
   * - ss_100C_1v60
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, max
     - 2 of 2
     - ``clk_cfg_out rise``
     - 2.104
     - 2.124
     - +0.020
   * - ss_100C_1v60
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, min
     - 2 of 2
     - ``clk_cfg_out rise``
     - 2.103
     - 2.123
     - +0.020
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 4.913
     - 5.024
     - +0.111
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - clock insertion, min
     - 2 of 2
     - ``clk_core rise``
     - 1.131
     - 1.156
     - +0.025
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 12.757
     - 12.829
     - +0.072
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 1 of 2
     - ``clk_core rise``
     - 2.365
     - 2.217
     - -0.148
   * - ss_100C_1v60
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 6 of 8
     - ``out_chan[3] fall``
     - 4.922
     - 4.840
     - -0.082
   * - ss_100C_1v60
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 6 of 8
     - ``out_chan[3] fall``
     - 4.918
     - 4.836
     - -0.082
   * - ss_100C_1v60
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 44 of 48
     - ``out_data[16] fall``
     - 4.992
     - 5.472
     - +0.480
   * - ss_100C_1v60
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 43 of 48
     - ``out_data[16] fall``
     - 4.987
     - 5.467
     - +0.480
   * - ss_100C_1v60
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last rise``
     - 4.723
     - 4.888
     - +0.166
   * - ss_100C_1v60
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last rise``
     - 4.718
     - 4.886
     - +0.169
   * - ss_100C_1v60
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``out_ready fall``
     - 2.661
     - 1.577
     - -1.084
   * - ss_100C_1v60
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready fall``
     - 1.782
     - 2.050
     - +0.268
   * - ss_100C_1v60
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 127 of 128
     - ``out_time[62] rise``
     - 6.206
     - 4.782
     - -1.424
   * - ss_100C_1v60
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 127 of 128
     - ``out_time[62] rise``
     - 6.200
     - 4.779
     - -1.421
   * - ss_100C_1v60
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid fall``
     - 5.439
     - 4.898
     - -0.541
   * - ss_100C_1v60
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid fall``
     - 5.438
     - 4.898
     - -0.540
   * - ss_100C_1v60
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_wck_strobe fall``
     - 5.283
     - 5.215
     - -0.069
   * - ss_100C_1v60
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_wck_strobe fall``
     - 5.278
     - 5.214
     - -0.065
   * - ss_100C_1v60
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 122 of 128
     - ``ref_ptp_time[27] fall``
     - 2.389
     - 1.172
     - -1.218
   * - ss_100C_1v60
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 125 of 128
     - ``ref_ptp_time[27] fall``
     - -1.191
     - 0.201
     - +1.392
   * - ss_100C_1v60
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``ref_pulse rise``
     - 2.158
     - 2.484
     - +0.325
   * - ss_100C_1v60
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse fall``
     - 3.125
     - 3.353
     - +0.228
   * - ss_100C_1v60
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 63 of 64
     - ``ref_timecode[23] rise``
     - 2.622
     - 1.682
     - -0.940
   * - ss_100C_1v60
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 63 of 64
     - ``ref_timecode[23] rise``
     - -1.614
     - -0.540
     - +1.074
   * - ss_100C_1v60
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``rst_ain_n rise``
     - 0.463
     - 0.415
     - -0.048
   * - ss_100C_1v60
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_ain_n rise``
     - 0.538
     - 0.503
     - -0.035
   * - ss_100C_1v60
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n fall``
     - -0.302
     - -0.418
     - -0.115
   * - ss_100C_1v60
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.762
     - -0.981
     - -0.219
   * - ss_100C_1v60
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n fall``
     - 1.051
     - -0.981
     - -2.032
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en rise``
     - 1.328
     - 1.520
     - +0.192
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 1.150
     - 0.841
     - -0.309
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 2.598
     - 2.062
     - -0.536
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 2.333
     - 2.022
     - -0.311
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] rise``
     - 1.209
     - 1.028
     - -0.181
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_in[7] rise``
     - -0.460
     - -0.205
     - +0.255
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 14 of 14
     - ``scan_in[0] fall``
     - 1.832
     - 2.366
     - +0.533
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 14 of 14
     - ``scan_in[0] fall``
     - -0.687
     - -1.322
     - -0.634
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 2 of 2
     - ``scan_out[7] fall``
     - 4.615
     - 4.647
     - +0.032
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 2 of 2
     - ``scan_out[7] fall``
     - 4.610
     - 4.646
     - +0.036
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 13 of 14
     - ``scan_out[2] rise``
     - 6.896
     - 5.981
     - -0.915
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 13 of 14
     - ``scan_out[2] rise``
     - 6.891
     - 5.977
     - -0.914
   * - tt_025C_1v80
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.027
     - 1.009
     - +0.982
   * - tt_025C_1v80
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.246
     - -0.827
     - -1.074
   * - tt_025C_1v80
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[7] rise``
     - 0.537
     - 0.992
     - +0.455
   * - tt_025C_1v80
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 46 of 48
     - ``ain_data[7] rise``
     - -0.322
     - -0.810
     - -0.488
   * - tt_025C_1v80
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``ain_valid rise``
     - 0.864
     - 0.749
     - -0.115
   * - tt_025C_1v80
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid rise``
     - 0.971
     - 1.228
     - +0.256
   * - tt_025C_1v80
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 21 of 22
     - ``cfg_araddr[11] fall``
     - -0.161
     - 0.198
     - +0.359
   * - tt_025C_1v80
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[11] fall``
     - 3.088
     - 2.008
     - -1.080
   * - tt_025C_1v80
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready rise``
     - 2.671
     - 2.515
     - -0.156
   * - tt_025C_1v80
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready rise``
     - 2.671
     - 2.514
     - -0.157
   * - tt_025C_1v80
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.278
     - 0.150
     - -0.128
   * - tt_025C_1v80
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.772
     - 0.347
     - -0.426
   * - tt_025C_1v80
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 21 of 22
     - ``cfg_awaddr[10] rise``
     - 0.007
     - 0.361
     - +0.354
   * - tt_025C_1v80
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 21 of 22
     - ``cfg_awaddr[11] fall``
     - 2.895
     - 1.937
     - -0.958
   * - tt_025C_1v80
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_awready rise``
     - 3.112
     - 3.138
     - +0.026
   * - tt_025C_1v80
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_awready rise``
     - 3.110
     - 3.136
     - +0.025
   * - tt_025C_1v80
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.828
     - 0.214
     - -0.614
   * - tt_025C_1v80
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 1.061
     - 0.340
     - -0.721
   * - tt_025C_1v80
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready fall``
     - 0.434
     - 0.337
     - -0.097
   * - tt_025C_1v80
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready fall``
     - -0.096
     - 0.028
     - +0.123
   * - tt_025C_1v80
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_bresp[1] fall``
     - 3.049
     - 2.970
     - -0.079
   * - tt_025C_1v80
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_bresp[1] fall``
     - 3.046
     - 2.967
     - -0.078
   * - tt_025C_1v80
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid fall``
     - 2.456
     - 2.834
     - +0.378
   * - tt_025C_1v80
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid fall``
     - 2.455
     - 2.831
     - +0.375
   * - tt_025C_1v80
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 61 of 64
     - ``cfg_rdata[15] rise``
     - 2.707
     - 3.512
     - +0.805
   * - tt_025C_1v80
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 61 of 64
     - ``cfg_rdata[15] rise``
     - 2.705
     - 3.509
     - +0.804
   * - tt_025C_1v80
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready rise``
     - 0.175
     - 0.116
     - -0.059
   * - tt_025C_1v80
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready rise``
     - 0.261
     - 0.343
     - +0.082
   * - tt_025C_1v80
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 3.037
     - 2.970
     - -0.068
   * - tt_025C_1v80
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 3.035
     - 2.967
     - -0.068
   * - tt_025C_1v80
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 2.453
     - 3.000
     - +0.547
   * - tt_025C_1v80
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 2.453
     - 2.999
     - +0.547
   * - tt_025C_1v80
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 59 of 64
     - ``cfg_wdata[22] fall``
     - 0.296
     - 0.887
     - +0.591
   * - tt_025C_1v80
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``cfg_wdata[30] rise``
     - 0.514
     - 1.631
     - +1.117
   * - tt_025C_1v80
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_wready fall``
     - 2.971
     - 3.085
     - +0.114
   * - tt_025C_1v80
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_wready fall``
     - 2.969
     - 3.085
     - +0.116
   * - tt_025C_1v80
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[3] rise``
     - 0.174
     - 0.367
     - +0.193
   * - tt_025C_1v80
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 8 of 8
     - ``cfg_wstrb[3] rise``
     - 1.099
     - 0.750
     - -0.349
   * - tt_025C_1v80
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid fall``
     - -0.110
     - 0.232
     - +0.342
   * - tt_025C_1v80
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 2.056
     - 0.320
     - -1.736
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 1 of 2
     - ``clk_ain rise``
     - 1.347
     - 1.371
     - +0.024
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain rise``
     - 0.653
     - 0.683
     - +0.029
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 4.638
     - 4.871
     - +0.233
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 2 of 2
     - ``clk_ain rise``
     - 0.738
     - 0.756
     - +0.019
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 2.700
     - 2.786
     - +0.086
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 6.253
     - 6.311
     - +0.057
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core rise``
     - 1.298
     - 1.205
     - -0.094
   * - tt_025C_1v80
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 5 of 8
     - ``out_chan[3] fall``
     - 2.628
     - 2.573
     - -0.055
   * - tt_025C_1v80
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 5 of 8
     - ``out_chan[3] fall``
     - 2.627
     - 2.572
     - -0.055
   * - tt_025C_1v80
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 39 of 48
     - ``out_data[16] fall``
     - 2.653
     - 2.828
     - +0.175
   * - tt_025C_1v80
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 38 of 48
     - ``out_data[16] fall``
     - 2.651
     - 2.826
     - +0.175
   * - tt_025C_1v80
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last rise``
     - 2.554
     - 2.647
     - +0.093
   * - tt_025C_1v80
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last rise``
     - 2.552
     - 2.646
     - +0.094
   * - tt_025C_1v80
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``out_ready fall``
     - 1.315
     - 0.814
     - -0.500
   * - tt_025C_1v80
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready fall``
     - 0.664
     - 0.801
     - +0.137
   * - tt_025C_1v80
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 125 of 128
     - ``out_time[62] rise``
     - 3.340
     - 2.594
     - -0.746
   * - tt_025C_1v80
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 126 of 128
     - ``out_time[62] rise``
     - 3.338
     - 2.592
     - -0.746
   * - tt_025C_1v80
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid fall``
     - 2.924
     - 2.643
     - -0.281
   * - tt_025C_1v80
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid fall``
     - 2.921
     - 2.641
     - -0.280
   * - tt_025C_1v80
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_wck_strobe rise``
     - 2.805
     - 2.832
     - +0.026
   * - tt_025C_1v80
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_wck_strobe rise``
     - 2.802
     - 2.830
     - +0.028
   * - tt_025C_1v80
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 117 of 128
     - ``ref_ptp_time[27] fall``
     - 1.154
     - 0.530
     - -0.624
   * - tt_025C_1v80
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 126 of 128
     - ``ref_ptp_time[27] fall``
     - -0.772
     - -0.093
     - +0.679
   * - tt_025C_1v80
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 1 of 2
     - ``ref_pulse rise``
     - 1.083
     - 1.274
     - +0.191
   * - tt_025C_1v80
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse fall``
     - 1.281
     - 1.589
     - +0.307
   * - tt_025C_1v80
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 62 of 64
     - ``ref_timecode[23] fall``
     - 1.231
     - 0.728
     - -0.503
   * - tt_025C_1v80
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``ref_timecode[23] fall``
     - -0.856
     - -0.316
     - +0.539
   * - tt_025C_1v80
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``rst_ain_n rise``
     - 0.203
     - 0.174
     - -0.028
   * - tt_025C_1v80
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.303
     - 0.285
     - -0.019
   * - tt_025C_1v80
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n fall``
     - -0.187
     - -0.261
     - -0.074
   * - tt_025C_1v80
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.489
     - -0.584
     - -0.095
   * - tt_025C_1v80
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n fall``
     - 0.269
     - -0.673
     - -0.942
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 0.728
     - 0.755
     - +0.027
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 0.541
     - 0.378
     - -0.163
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 1.312
     - 1.065
     - -0.247
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en rise``
     - 1.342
     - 1.080
     - -0.262
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] rise``
     - 0.576
     - 0.506
     - -0.071
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 1 of 2
     - ``scan_in[7] rise``
     - -0.335
     - -0.243
     - +0.092
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 13 of 14
     - ``scan_in[5] rise``
     - 1.087
     - 0.816
     - -0.271
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 12 of 14
     - ``scan_in[5] rise``
     - -0.736
     - -0.468
     - +0.269
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 1 of 2
     - ``scan_out[7] rise``
     - 2.622
     - 2.598
     - -0.024
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 1 of 2
     - ``scan_out[7] rise``
     - 2.619
     - 2.596
     - -0.023
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 14 of 14
     - ``scan_out[2] rise``
     - 3.801
     - 3.301
     - -0.499
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 14 of 14
     - ``scan_out[2] rise``
     - 3.796
     - 3.298
     - -0.498
   * - ff_n40C_1v95
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.081
     - 0.709
     - +0.629
   * - ff_n40C_1v95
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.097
     - -0.590
     - -0.688
   * - ff_n40C_1v95
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[7] rise``
     - 0.401
     - 0.697
     - +0.295
   * - ff_n40C_1v95
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 48 of 48
     - ``ain_data[7] rise``
     - -0.259
     - -0.577
     - -0.318
   * - ff_n40C_1v95
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``ain_valid rise``
     - 0.505
     - 0.436
     - -0.069
   * - ff_n40C_1v95
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid rise``
     - 0.645
     - 0.810
     - +0.164
   * - ff_n40C_1v95
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 19 of 22
     - ``cfg_araddr[6] rise``
     - 0.224
     - -0.011
     - -0.235
   * - ff_n40C_1v95
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[11] fall``
     - 1.852
     - 1.193
     - -0.660
   * - ff_n40C_1v95
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready rise``
     - 1.755
     - 1.658
     - -0.097
   * - ff_n40C_1v95
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready rise``
     - 1.755
     - 1.656
     - -0.098
   * - ff_n40C_1v95
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid rise``
     - 0.267
     - 0.176
     - -0.092
   * - ff_n40C_1v95
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.425
     - 0.178
     - -0.247
   * - ff_n40C_1v95
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 21 of 22
     - ``cfg_awaddr[6] rise``
     - 0.222
     - -0.004
     - -0.226
   * - ff_n40C_1v95
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 21 of 22
     - ``cfg_awaddr[11] fall``
     - 1.762
     - 1.145
     - -0.617
   * - ff_n40C_1v95
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_awready rise``
     - 2.047
     - 2.062
     - +0.016
   * - ff_n40C_1v95
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_awready rise``
     - 2.046
     - 2.061
     - +0.015
   * - ff_n40C_1v95
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.586
     - 0.154
     - -0.432
   * - ff_n40C_1v95
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.606
     - 0.185
     - -0.421
   * - ff_n40C_1v95
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready rise``
     - 0.307
     - 0.219
     - -0.088
   * - ff_n40C_1v95
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready rise``
     - -0.050
     - 0.057
     - +0.107
   * - ff_n40C_1v95
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_bresp[1] fall``
     - 1.988
     - 1.944
     - -0.044
   * - ff_n40C_1v95
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_bresp[1] fall``
     - 1.987
     - 1.942
     - -0.045
   * - ff_n40C_1v95
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid fall``
     - 1.622
     - 1.853
     - +0.231
   * - ff_n40C_1v95
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid fall``
     - 1.620
     - 1.853
     - +0.233
   * - ff_n40C_1v95
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 57 of 64
     - ``cfg_rdata[15] rise``
     - 1.792
     - 2.298
     - +0.506
   * - ff_n40C_1v95
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 57 of 64
     - ``cfg_rdata[15] rise``
     - 1.790
     - 2.297
     - +0.507
   * - ff_n40C_1v95
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready rise``
     - 0.188
     - 0.101
     - -0.087
   * - ff_n40C_1v95
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready rise``
     - 0.074
     - 0.180
     - +0.106
   * - ff_n40C_1v95
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] rise``
     - 1.896
     - 1.945
     - +0.050
   * - ff_n40C_1v95
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] rise``
     - 1.894
     - 1.945
     - +0.051
   * - ff_n40C_1v95
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 1.621
     - 1.966
     - +0.345
   * - ff_n40C_1v95
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 1.621
     - 1.966
     - +0.345
   * - ff_n40C_1v95
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 58 of 64
     - ``cfg_wdata[22] fall``
     - 0.240
     - 0.637
     - +0.397
   * - ff_n40C_1v95
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 61 of 64
     - ``cfg_wdata[30] rise``
     - 0.266
     - 0.977
     - +0.710
   * - ff_n40C_1v95
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_wready fall``
     - 1.959
     - 2.025
     - +0.066
   * - ff_n40C_1v95
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_wready fall``
     - 1.959
     - 2.025
     - +0.066
   * - ff_n40C_1v95
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[3] rise``
     - 0.162
     - 0.300
     - +0.137
   * - ff_n40C_1v95
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 7 of 8
     - ``cfg_wstrb[3] rise``
     - 0.647
     - 0.380
     - -0.267
   * - ff_n40C_1v95
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid fall``
     - -0.055
     - 0.167
     - +0.223
   * - ff_n40C_1v95
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 1.285
     - 0.171
     - -1.114
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 2 of 2
     - ``clk_ain rise``
     - 0.895
     - 0.912
     - +0.017
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain fall``
     - 0.429
     - 0.449
     - +0.021
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 3.352
     - 3.467
     - +0.114
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 1.802
     - 1.872
     - +0.070
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 4.218
     - 4.140
     - -0.078
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core rise``
     - 1.182
     - 1.122
     - -0.060
   * - ff_n40C_1v95
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 5 of 8
     - ``out_chan[3] fall``
     - 1.727
     - 1.693
     - -0.034
   * - ff_n40C_1v95
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 5 of 8
     - ``out_chan[3] fall``
     - 1.726
     - 1.692
     - -0.034
   * - ff_n40C_1v95
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 35 of 48
     - ``out_data[16] fall``
     - 1.735
     - 1.830
     - +0.095
   * - ff_n40C_1v95
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 35 of 48
     - ``out_data[16] fall``
     - 1.733
     - 1.828
     - +0.095
   * - ff_n40C_1v95
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``out_last rise``
     - 1.690
     - 1.751
     - +0.062
   * - ff_n40C_1v95
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``out_last rise``
     - 1.688
     - 1.750
     - +0.062
   * - ff_n40C_1v95
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``out_ready fall``
     - 0.895
     - 0.578
     - -0.317
   * - ff_n40C_1v95
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready rise``
     - 0.362
     - 0.466
     - +0.104
   * - ff_n40C_1v95
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 125 of 128
     - ``out_time[62] rise``
     - 2.185
     - 1.722
     - -0.463
   * - ff_n40C_1v95
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 125 of 128
     - ``out_time[62] rise``
     - 2.184
     - 1.720
     - -0.464
   * - ff_n40C_1v95
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid fall``
     - 1.926
     - 1.746
     - -0.181
   * - ff_n40C_1v95
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid fall``
     - 1.926
     - 1.745
     - -0.181
   * - ff_n40C_1v95
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``out_wck_strobe rise``
     - 1.854
     - 1.878
     - +0.024
   * - ff_n40C_1v95
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``out_wck_strobe rise``
     - 1.852
     - 1.876
     - +0.025
   * - ff_n40C_1v95
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 123 of 128
     - ``ref_ptp_time[27] fall``
     - 0.804
     - 0.429
     - -0.375
   * - ff_n40C_1v95
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 126 of 128
     - ``ref_ptp_time[27] fall``
     - -0.572
     - -0.161
     - +0.411
   * - ff_n40C_1v95
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``ref_pulse rise``
     - 0.757
     - 0.870
     - +0.112
   * - ff_n40C_1v95
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse fall``
     - 0.777
     - 1.007
     - +0.230
   * - ff_n40C_1v95
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 63 of 64
     - ``ref_timecode[23] fall``
     - 0.860
     - 0.551
     - -0.309
   * - ff_n40C_1v95
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``ref_timecode[23] fall``
     - -0.631
     - -0.298
     - +0.333
   * - ff_n40C_1v95
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``rst_ain_n rise``
     - 0.106
     - 0.086
     - -0.020
   * - ff_n40C_1v95
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 1 of 2
     - ``rst_ain_n rise``
     - 0.133
     - 0.119
     - -0.013
   * - ff_n40C_1v95
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n fall``
     - -0.129
     - -0.177
     - -0.048
   * - ff_n40C_1v95
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.330
     - -0.383
     - -0.053
   * - ff_n40C_1v95
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n fall``
     - 0.150
     - -0.457
     - -0.607
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en rise``
     - 0.460
     - 0.537
     - +0.077
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 0.339
     - 0.167
     - -0.171
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en rise``
     - 0.855
     - 0.716
     - -0.139
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 0.662
     - 0.594
     - -0.068
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] rise``
     - 0.407
     - 0.378
     - -0.028
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 1 of 2
     - ``scan_in[7] rise``
     - -0.259
     - -0.220
     - +0.039
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 13 of 14
     - ``scan_in[5] fall``
     - 0.702
     - 0.523
     - -0.179
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 11 of 14
     - ``scan_in[5] fall``
     - -0.460
     - -0.287
     - +0.174
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 1 of 2
     - ``scan_out[7] rise``
     - 1.717
     - 1.706
     - -0.011
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 1 of 2
     - ``scan_out[7] rise``
     - 1.715
     - 1.704
     - -0.011
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 13 of 14
     - ``scan_out[2] rise``
     - 2.521
     - 2.212
     - -0.309
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 14 of 14
     - ``scan_out[2] rise``
     - 2.519
     - 2.209
     - -0.310

No pin or arc was added or removed at any corner.

.. End of the Liberty arcs.

Release 2.2 at the ports
------------------------

Release 2.2 was built in one pass from ``rtl/`` with 2.1's four fixes
(R15, R16, R17 and R19) and the fixes of R18 and R25 to R31, and each of
them stands in 2.3. It changed eight behaviours at the ports and in the
registers against 2.1, as the table below says. *Fulda-ASRC interface*
(Changes in release 2.2) gives each case with its bench runs. There was no
new port, register or STATUS bit, and every reset value was that of 2.1.
Core time became 56 bits wide inside the block, where 2.1 had 32 bits. No
port or pin changed with it, ``REF_CORE_TIME`` still reads bits 31:0 of
the core time at the last pulse edge, and the input stamps stay 32 bits
wide.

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

Release 2.1 was a metal-only change of release 2.0. It fixed four faults of
2.0's function (R15, R16, R17 and R19) with spare cells of 2.0's layout,
and stated a fifth, R18, which 2.2 fixes. Each of the four fixes stands in
2.3. Release 2.1 added no port, register or STATUS bit, kept every reset
value of 2.0, and kept 2.0's pins and abstract. *Fulda-ASRC interface*
(Changes in release 2.2) names the bench runs of the four fixes.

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
   * - R19
     - ``WRITE_FRAME`` bits 31:16 stay one frame behind, until the next
       core reset, once a full write queue drops a channel-15 sample.
     - The dropped sample still completes its frame. No queue overflows
       within the sender limits of *Fulda-ASRC interface* (Audio input).

Release 2.0 at the ports
------------------------

Release 2.0 was a new base-layer build with the function of release 1.3,
spare cells, and the pins and ports of release 1.0. The function at its
ports is that of release 1.3, including the reset behaviour of the AXI
port.

Spare cells
-----------

The spare cells stand in islands beside the control and configuration
logic, where the ECOs of releases 1.2 and 1.3 fell (the AXI slave, the
stream control and lock detector, the output stage, the input capture and
FIFO), and beside each MAC lane cluster and the history-store logic. The
release build of 2.3 has 566 of them in 13 islands, 65 in each of the four
control islands and 34 in each lane island and in the interpolator island,
with 81 tie cells, and every spare is free. The spare check (``make
check-spares``) passes on that build. Their gate inputs are tied through
tie cells of their island and their outputs are left open. The spare flops
are scan flops on the chains of their clock.
A later functional change of the block uses them by metal alone: the block
is changed on the layers that *Fulda-ASRC specification*, Spare cells,
allows, signed off again with those layers and the rest of the layout held
frozen, and handed over with the same abstract and pins. The chip then
replaces only those layers of the block. Release 2.1 was such a change on
2.0's layout, and none of its wiring is in 2.2 or 2.3.

Clocks
------

The chip provides two clocks. ``clk_core`` runs at 75 MHz (13.333 ns) and
enters on the north edge. ``clk_ain`` runs at 24.576 MHz (40.690 ns), enters
on the west edge and may be asynchronous to ``clk_core``. The constraints
assume that a sky130_fd_sc_hd__buf_4 drives each clock port, as every other
input. Inside the block the registers on port paths see ``clk_core``
3.655, 1.960 and 1.324 ns after its edge at the port at ss, tt and ff,
and ``clk_ain`` 2.560, 1.369 and 0.915 ns after its edge (means over the
port registers, sign-off of the release build of 2.3).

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

.. list-table:: Signal pins of the release build of 2.3 (commit 40c5f33), um, from the abstract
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

.. list-table:: Supply pins of the release build of 2.3 (commit 40c5f33), um, from the abstract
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
arrivals off. For ``ref_pulse`` at ss, 5.3 ns and a late arrival of 3.974 ns
give 9.274 ns. The numbers therefore differ by corner, and each corner has an
SDC of its own. Flat timing of the netlist with these SDCs gave the slack of
the sign-off's own constraints on every port, to the picosecond (table below).

The timing models are checked against flat timing of the routed netlist with
its parasitics and the sign-off's constraints, one corner loaded per session
(``make handoff-timing``). The model is read there through a wrapper netlist,
with its own hand-off SDC. The flat sessions traced every path of every port.
No port path of the release build of 2.3 passes through an SRAM at ss or
ff, so none of these figures rests on the SRAMs' typical-only view. The
script wrote the tables below.

.. Port timing: written by scripts/handoff_timing.py, do not edit by hand.

.. list-table:: Port slack of the release build of 2.3 (commit 40c5f33) in ns, mode func: flat timing of the netlist and the timing model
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
     - 16.073
     - 16.076
     - 0.842
     - 0.845
   * - west
     - ``ain_valid``
     - ff_n40C_1v95
     - 19.710
     - 19.712
     - 0.366
     - 0.368
   * - west
     - ``ain_data[23]``
     - ss_100C_1v60
     - 19.394
     - 19.395
     - 0.704
     - 0.721
   * - west
     - ``ain_data[23]``
     - ff_n40C_1v95
     - 20.936
     - 20.936
     - 0.195
     - 0.200
   * - west
     - ``rst_ain_n``
     - ss_100C_1v60
     - 11.550
     - 12.651
     - no path
     - no path
   * - west
     - ``rst_ain_n``
     - ff_n40C_1v95
     - 12.687
     - 13.112
     - no path
     - no path
   * - north
     - ``ref_pulse``
     - ss_100C_1v60
     - 0.326
     - 0.331
     - 0.782
     - 0.785
   * - north
     - ``ref_pulse``
     - ff_n40C_1v95
     - 5.242
     - 5.244
     - 0.329
     - 0.330
   * - north
     - ``rst_core_n``
     - ss_100C_1v60
     - 10.560
     - 14.048
     - no path
     - no path
   * - north
     - ``rst_core_n``
     - ff_n40C_1v95
     - 12.421
     - 13.678
     - no path
     - no path
   * - east
     - ``out_ready``
     - ss_100C_1v60
     - 0.237
     - 0.242
     - 1.333
     - 1.334
   * - east
     - ``out_ready``
     - ff_n40C_1v95
     - 4.387
     - 4.388
     - 0.494
     - 0.496
   * - east
     - ``out_data[23]``
     - ss_100C_1v60
     - 4.537
     - 4.527
     - 1.265
     - 1.268
   * - east
     - ``out_data[23]``
     - ff_n40C_1v95
     - 5.771
     - 5.771
     - 0.331
     - 0.333
   * - south
     - ``cfg_awvalid``
     - ss_100C_1v60
     - 10.232
     - 10.064
     - 1.688
     - 1.580
   * - south
     - ``cfg_awvalid``
     - ff_n40C_1v95
     - 12.847
     - 12.805
     - 0.607
     - 0.593
   * - south
     - ``cfg_rdata[0]``
     - ss_100C_1v60
     - 9.950
     - 9.788
     - 2.150
     - 2.000
   * - south
     - ``cfg_rdata[0]``
     - ff_n40C_1v95
     - 12.757
     - 12.726
     - 0.749
     - 0.717
   * - south
     - ``rst_cfg_n``
     - ss_100C_1v60
     - 8.991
     - 11.228
     - no path
     - no path
   * - south
     - ``rst_cfg_n``
     - ff_n40C_1v95
     - 11.899
     - 12.651
     - no path
     - no path
   * - scan
     - ``scan_in[0]``
     - ss_100C_1v60
     - 3.558
     - 3.563
     - 0.894
     - 0.906
   * - scan
     - ``scan_in[0]``
     - ff_n40C_1v95
     - 5.455
     - 5.457
     - 0.394
     - 0.398
   * - scan
     - ``scan_out[7]``
     - ss_100C_1v60
     - 16.464
     - 16.446
     - 2.076
     - 2.080
   * - scan
     - ``scan_out[7]``
     - ff_n40C_1v95
     - 18.270
     - 18.270
     - 0.683
     - 0.684

.. list-table:: Slack differences over every timed port of the release build of 2.3 (commit 40c5f33), ns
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
     - 0.011 (``ref_timecode[7]``)
     - 0.198 (``cfg_wstrb[0]``)
     - 3.488 (``rst_core_n``)
   * - ss_100C_1v60
     - hold
     - 0.000
     - 0.029 (``ref_timecode[15]``)
     - 0.154 (``cfg_rdata[24]``)
     - none
   * - ff_n40C_1v95
     - setup
     - 0.000
     - 0.005 (``ref_timecode[7]``)
     - 0.047 (``cfg_wstrb[0]``)
     - 1.257 (``rst_core_n``)
   * - ff_n40C_1v95
     - hold
     - 0.000
     - 0.010 (``ref_timecode[20]``)
     - 0.038 (``cfg_araddr[10]``)
     - none

.. list-table:: Rising edge of clk_cfg_out at its pin in the release build of 2.3 (commit 40c5f33), ns after the clk_core edge
   :header-rows: 1

   * - Corner
     - Early
     - Late
   * - ss_100C_1v60
     - 2.068
     - 2.461
   * - ff_n40C_1v95
     - 0.755
     - 0.835

.. list-table:: Port delays of the functional hand-off SDC of the release build of 2.3 (commit 40c5f33), max and min in ns
   :header-rows: 1

   * - Port
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``ain_valid``
     - clk_ain
     - 20.785, 2.342
     - 19.439, 1.302
     - 18.960, 0.869
   * - ``ref_pulse``
     - clk_core
     - 9.274, 3.337
     - 7.358, 1.862
     - 6.690, 1.258
   * - ``out_ready``
     - clk_core
     - 10.674, 3.337
     - 8.758, 1.862
     - 8.090, 1.258
   * - ``out_valid``
     - clk_core
     - 2.726, -3.337
     - 4.642, -1.862
     - 5.310, -1.258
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
     - 10.641, 3.337
     - 8.725, 1.862
     - 8.057, 1.258
   * - ``scan_out[7]``
     - clk_ain
     - 17.560, -2.342
     - 18.906, -1.302
     - 19.384, -0.869

.. End of the port timing.

On the data ports of ``clk_core`` and ``clk_ain``, inputs and outputs, the
model is at most 0.029 ns better and 0.033 ns worse than flat timing. The
two differ in three places, each for a known reason:

* The resets. Their bound of 13.333 ns counts without clock latency, while
  the model has the clock latency of the synchronizers folded into its setup
  arcs, so the model reads better than flat timing by about that latency (up
  to 3.488 ns at ss). Use flat timing for the resets, or treat them as
  asynchronous at the chip, as the block does.
* The configuration ports. Inside the block their registers run on the
  divided clock, which the model cannot show: it relates them to
  ``clk_core``. Its SDC gives back the divided period with multicycle paths
  and the divided clock's uncertainty from ``clk_cfg_out`` to ``clk_core``.
  Flat timing also takes back the pessimism of the ``clk_core`` trunk that
  ``clk_cfg_out`` and the divided clock share, which the model cannot. The
  model is therefore worse on these ports, by 0.143 to 0.198 ns in setup and
  0.088 to 0.154 ns in hold at ss, and by up to 0.047 ns at ff.
* The outputs, before a correction. Both model writers that were tried left
  the aging and OCV derates out of the clock-to-output and clock arcs, though
  their setup and hold arcs carry them. On route-21 that made the models up
  to 1.013 ns better than flat timing at ss (``scan_out``). Each model's SDC
  therefore puts the corner's cell derates on the model's delay arcs, which
  brings the outputs to within 0.033 ns (``scan_out[5]`` at ss) of flat
  timing.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.8 V. Its supply pins are the
last 4 um of each met5 strap at the west and east edges (table under
`Pins`_), and the chip's grid must join the block there, on both edges and at
every strap. The sign-off analysed the block's static drop with its feed
points at these strap ends alone (``signoff/asrc.toml``, written from the
floorplan by ``scripts/power_sources.py``). It took each instance's power from
the workload run at tt, 57.2 mW and 31.8 mA in all, with every SRAM at 5.25 mW:
the 5 mW that the requirements set for an active SRAM plus its typical view's
own figure. The ten SRAMs thus make 52.5 mW of the total by a set figure
rather than a measured one, so the drop below is an estimate.

.. list-table:: Static drop from the strap ends, sign-off of the release build of 2.3, estimate
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Worst point
     - Left for the chip's grid, of 3% (54 mV)
   * - VDD
     - 3.48 mV, 0.193%
     - history SRAM 5 (``u_history/gen_sram[5]``) at (1476.83, 234.48) um
     - 50.5 mV, 2.81%
   * - VSS
     - 3.43 mV, 0.190%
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

.. list-table:: Scan chains of the release build of 2.3, from its scan shift check
   :header-rows: 1

   * - Chain
     - Ports
     - Clock in shift
     - Flops
   * - 0 to 6
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - clk_core (clk_core and clk_cfg registers)
     - 840 on chains 0 to 2 and 4 to 6, 868 on chain 3
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_ain
     - 273

A full load of the longest chain takes 868 cycles, 34.7 us at 25 MHz. The
scan ports stand on the south edge between x = 184 um and x = 200 um.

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
+0.350 ns at ss and hold +0.137 ns at ff). On the release build of 2.3,
flat timing with the hand-off's views (``make handoff-timing``) gave
setup +0.237 ns at ss and hold +0.125 ns at ff, within 1 ps of the
sign-off's +0.236 and +0.125 ns.
The net-by-net capacitance comparison was not run on 2.3.

At the end, ``make handoff`` checks the views. The port check compares the
ports of the LEF, every model, both netlists and every SPEF with those of
``rtl/asrc.sv``. The SDC check reads each of the twelve hand-off SDCs in a
plain sta session, with the netlist and the cell Liberty of its corner or
with the model and a wrapper netlist, and fails on any warning or error
while reading, on any SDC that sources a file, reads the environment or
names the sign-off's installation, and on any SDC in the folder that it did
not write. It also reads two spoiled copies, one that sources the sign-off's
SDC procedures and one with a misspelt port, and fails unless both fail. On
the release build of 2.3 the port check passed 13 of 13 items (354 port bits
of ``asrc`` in every view, 354 signal pins as in release 1.0's table,
spoiled copies refused), and the SDC check read 12 of 12 files alone and
refused both spoiled copies.

``make handoff-timing DOC=doc/integration.rst HANDOFF_RUN_NAME=route-NN``
writes the pin and port timing tables of this note again from the views of
that run. For this note it ran in the checkout of the release build, with
``DOC`` naming this file. The rule passes the run name to the scripts
unquoted, so a name with spaces is given in single quotes inside the
variable (``HANDOFF_RUN_NAME="'the release build of 2.3 (commit 40c5f33)'"``).
``make handoff-compare`` takes the same two variables for the table of
Liberty arcs and quotes the name itself. Its ``RELEASE_NAME`` and
``HANDOFF_NAME`` name the earlier release and this one in the table's
header.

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
