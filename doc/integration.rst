Fulda-ASRC integration
======================

Fulda-ASRC is one hardened block, ``asrc``, on sky130hd. It goes into the chip
as a macro of 3,289.92 x 2,200.48 um that contains its own clock trees, ten
SRAMs and a power grid up to met5. The chip can time it flat, from its netlist
and parasitics, or through its Liberty timing models. The ports and their
behaviour are specified in *Fulda-ASRC interface*, and the floorplan, clock
structure and power grid in *Fulda-ASRC specification*.

The figures in this note come from the release build of 2.3 (commit
8518b18), a fresh clone of that commit built from an empty build folder,
and from the hand-off views that it wrote. Release 2.3 is a base-layer
build from ``rtl/``, so every layer of the layout is new, while the
outline, the pins and the ports stay those of release 1.0. The sign-off of
that build ended ``SIGNOFF PASS asrc: 30 passed``. Two of the project
checks that ``make signoff`` runs failed on it, and every other passed:

* The spare check finds the island of lane 4 433.4 um from its logic,
  where the plan allows 400 um (*Fulda-ASRC specification*, Islands).
* The clock-route report finds 4 met3 spacing faults on the net of the
  ungated clk_core buffer, all beside one pin (*Fulda-ASRC
  specification*, Long-life grade). The 8 port-skew nets of the rule have
  no fault.

Idle power of the standard cells is 14.8% of full load (0.732 against
4.949 mW, spares in) against 15%. The sign-off's electrical check does not
hold the clock trees to the grade's 0.40 ns, so the project's own check of
clock-network transitions stands in for it. That check finds 0 of 8,585
clock-network pins over 0.40 ns at ss, tt and ff.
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
1,372, 1,352 and 1,328 of 1,397 at ss, tt and ff. The largest change at ss
is the setup arc of ``cfg_wvalid``, from 4.577 to 1.811 ns.

.. Liberty arcs: written by scripts/compare_liberty.py, do not edit by hand.

.. list-table:: Liberty arcs of the release build of 2.3 (commit 8518b18) against release 2.2 that moved by 10 ps or more, ns, at the driver's slew and 20 fF past the pin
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
     - 1.875
     - +1.821
   * - ss_100C_1v60
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.830
     - -1.283
     - -2.114
   * - ss_100C_1v60
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[7] rise``
     - 1.058
     - 1.938
     - +0.880
   * - ss_100C_1v60
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 48 of 48
     - ``ain_data[7] rise``
     - -0.383
     - -1.359
     - -0.976
   * - ss_100C_1v60
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``ain_valid rise``
     - 1.306
     - 1.269
     - -0.036
   * - ss_100C_1v60
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid fall``
     - 2.805
     - 2.488
     - -0.317
   * - ss_100C_1v60
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 21 of 22
     - ``cfg_araddr[5] rise``
     - 0.669
     - -0.323
     - -0.992
   * - ss_100C_1v60
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[11] fall``
     - 6.955
     - 5.402
     - -1.554
   * - ss_100C_1v60
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready fall``
     - 4.830
     - 5.114
     - +0.284
   * - ss_100C_1v60
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready fall``
     - 4.826
     - 5.113
     - +0.287
   * - ss_100C_1v60
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.531
     - -0.066
     - -0.598
   * - ss_100C_1v60
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid fall``
     - 1.998
     - 1.635
     - -0.362
   * - ss_100C_1v60
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 21 of 22
     - ``cfg_awaddr[5] rise``
     - 0.544
     - -0.309
     - -0.853
   * - ss_100C_1v60
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_awaddr[7] fall``
     - 5.717
     - 7.040
     - +1.322
   * - ss_100C_1v60
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_awready rise``
     - 5.784
     - 5.932
     - +0.148
   * - ss_100C_1v60
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_awready fall``
     - 5.994
     - 5.847
     - -0.147
   * - ss_100C_1v60
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid fall``
     - 1.619
     - 0.356
     - -1.263
   * - ss_100C_1v60
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 2.582
     - 1.335
     - -1.247
   * - ss_100C_1v60
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready fall``
     - 0.940
     - 0.387
     - -0.553
   * - ss_100C_1v60
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready fall``
     - 0.195
     - 0.952
     - +0.757
   * - ss_100C_1v60
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 5.736
     - 4.991
     - -0.746
   * - ss_100C_1v60
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 5.730
     - 4.987
     - -0.744
   * - ss_100C_1v60
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid rise``
     - 4.598
     - 4.857
     - +0.260
   * - ss_100C_1v60
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid rise``
     - 4.594
     - 4.856
     - +0.262
   * - ss_100C_1v60
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 64 of 64
     - ``cfg_rdata[18] fall``
     - 4.903
     - 5.835
     - +0.932
   * - ss_100C_1v60
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 64 of 64
     - ``cfg_rdata[18] fall``
     - 4.901
     - 5.830
     - +0.929
   * - ss_100C_1v60
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready rise``
     - 0.367
     - 0.239
     - -0.128
   * - ss_100C_1v60
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready rise``
     - 1.009
     - 1.272
     - +0.263
   * - ss_100C_1v60
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 5.732
     - 5.136
     - -0.596
   * - ss_100C_1v60
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 5.726
     - 5.131
     - -0.595
   * - ss_100C_1v60
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 4.590
     - 5.624
     - +1.034
   * - ss_100C_1v60
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 4.588
     - 5.620
     - +1.033
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 64 of 64
     - ``cfg_wdata[18] fall``
     - 0.524
     - 1.467
     - +0.943
   * - ss_100C_1v60
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``cfg_wdata[15] fall``
     - 1.193
     - 3.468
     - +2.274
   * - ss_100C_1v60
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_wready fall``
     - 5.589
     - 5.087
     - -0.502
   * - ss_100C_1v60
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_wready fall``
     - 5.589
     - 5.087
     - -0.502
   * - ss_100C_1v60
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[0] fall``
     - 0.727
     - 0.251
     - -0.476
   * - ss_100C_1v60
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 8 of 8
     - ``cfg_wstrb[0] fall``
     - 2.898
     - 5.005
     - +2.106
   * - ss_100C_1v60
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid rise``
     - 0.274
     - -0.177
     - -0.451
   * - ss_100C_1v60
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 4.577
     - 1.811
     - -2.765
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 2 of 2
     - ``clk_ain rise``
     - 2.405
     - 2.621
     - +0.216
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain rise``
     - 1.155
     - 1.190
     - +0.035
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 8.436
     - 8.933
     - +0.497
   * - ss_100C_1v60
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 2 of 2
     - ``clk_ain fall``
     - 1.025
     - 1.071
     - +0.046
   * - ss_100C_1v60
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, max
     - 1 of 2
     - ``clk_cfg_out rise``
     - 2.104
     - 2.120
     - +0.016
   * - ss_100C_1v60
     - ``clk_cfg_out``
     - ``clk_core``
     - combinational, min
     - 1 of 2
     - ``clk_cfg_out rise``
     - 2.103
     - 2.120
     - +0.017
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 4.913
     - 5.010
     - +0.097
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - clock insertion, min
     - 2 of 2
     - ``clk_core rise``
     - 1.131
     - 1.150
     - +0.019
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 12.757
     - 12.877
     - +0.120
   * - ss_100C_1v60
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core fall``
     - 1.636
     - 1.739
     - +0.103
   * - ss_100C_1v60
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 8 of 8
     - ``out_chan[0] rise``
     - 4.818
     - 5.053
     - +0.235
   * - ss_100C_1v60
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 8 of 8
     - ``out_chan[0] rise``
     - 4.816
     - 5.049
     - +0.234
   * - ss_100C_1v60
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 48 of 48
     - ``out_data[14] fall``
     - 5.023
     - 5.890
     - +0.867
   * - ss_100C_1v60
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 48 of 48
     - ``out_data[14] fall``
     - 5.020
     - 5.884
     - +0.864
   * - ss_100C_1v60
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last rise``
     - 4.723
     - 5.050
     - +0.328
   * - ss_100C_1v60
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last rise``
     - 4.718
     - 5.047
     - +0.329
   * - ss_100C_1v60
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``out_ready rise``
     - 2.437
     - 2.678
     - +0.242
   * - ss_100C_1v60
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready rise``
     - 1.690
     - 0.521
     - -1.169
   * - ss_100C_1v60
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 126 of 128
     - ``out_time[62] rise``
     - 6.206
     - 5.215
     - -0.991
   * - ss_100C_1v60
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 126 of 128
     - ``out_time[62] rise``
     - 6.200
     - 5.211
     - -0.990
   * - ss_100C_1v60
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid fall``
     - 5.439
     - 5.343
     - -0.096
   * - ss_100C_1v60
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid fall``
     - 5.438
     - 5.339
     - -0.098
   * - ss_100C_1v60
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``out_wck_strobe fall``
     - 5.283
     - 5.134
     - -0.149
   * - ss_100C_1v60
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``out_wck_strobe fall``
     - 5.278
     - 5.133
     - -0.145
   * - ss_100C_1v60
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 123 of 128
     - ``ref_ptp_time[13] rise``
     - 1.462
     - 2.395
     - +0.934
   * - ss_100C_1v60
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 124 of 128
     - ``ref_ptp_time[13] rise``
     - -0.229
     - -1.202
     - -0.973
   * - ss_100C_1v60
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``ref_pulse fall``
     - 2.274
     - 1.874
     - -0.400
   * - ss_100C_1v60
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse rise``
     - 3.061
     - 2.639
     - -0.421
   * - ss_100C_1v60
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 63 of 64
     - ``ref_timecode[11] rise``
     - 1.952
     - 2.732
     - +0.779
   * - ss_100C_1v60
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``ref_timecode[11] rise``
     - -0.808
     - -1.600
     - -0.792
   * - ss_100C_1v60
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.547
     - 0.589
     - +0.042
   * - ss_100C_1v60
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.624
     - 0.654
     - +0.030
   * - ss_100C_1v60
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n rise``
     - -0.462
     - -0.497
     - -0.035
   * - ss_100C_1v60
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.762
     - -1.034
     - -0.272
   * - ss_100C_1v60
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n fall``
     - 1.051
     - -1.264
     - -2.314
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 1.430
     - 1.573
     - +0.143
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 1.150
     - 0.878
     - -0.272
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 2.598
     - 2.388
     - -0.210
   * - ss_100C_1v60
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 2.333
     - 1.803
     - -0.530
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] rise``
     - 1.209
     - 1.510
     - +0.301
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_in[7] rise``
     - -0.460
     - -0.791
     - -0.330
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 13 of 14
     - ``scan_in[0] fall``
     - 1.832
     - 1.254
     - -0.578
   * - ss_100C_1v60
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 14 of 14
     - ``scan_in[0] fall``
     - -0.687
     - 0.138
     - +0.826
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 2 of 2
     - ``scan_out[7] fall``
     - 4.615
     - 5.139
     - +0.523
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 2 of 2
     - ``scan_out[7] fall``
     - 4.610
     - 5.135
     - +0.525
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 14 of 14
     - ``scan_out[0] fall``
     - 5.261
     - 6.121
     - +0.860
   * - ss_100C_1v60
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 14 of 14
     - ``scan_out[0] fall``
     - 5.261
     - 6.118
     - +0.858
   * - tt_025C_1v80
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.027
     - 1.021
     - +0.994
   * - tt_025C_1v80
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.246
     - -0.834
     - -1.080
   * - tt_025C_1v80
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[7] rise``
     - 0.537
     - 1.055
     - +0.518
   * - tt_025C_1v80
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 48 of 48
     - ``ain_data[7] rise``
     - -0.322
     - -0.872
     - -0.549
   * - tt_025C_1v80
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 1 of 2
     - ``ain_valid rise``
     - 0.864
     - 0.847
     - -0.017
   * - tt_025C_1v80
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid rise``
     - 0.971
     - 1.092
     - +0.121
   * - tt_025C_1v80
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 22 of 22
     - ``cfg_araddr[5] rise``
     - 0.284
     - -0.166
     - -0.449
   * - tt_025C_1v80
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 22 of 22
     - ``cfg_araddr[7] fall``
     - 2.362
     - 3.185
     - +0.822
   * - tt_025C_1v80
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready fall``
     - 2.569
     - 2.707
     - +0.138
   * - tt_025C_1v80
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready fall``
     - 2.568
     - 2.706
     - +0.138
   * - tt_025C_1v80
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.278
     - 0.034
     - -0.244
   * - tt_025C_1v80
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.772
     - 0.456
     - -0.316
   * - tt_025C_1v80
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 22 of 22
     - ``cfg_awaddr[5] rise``
     - 0.203
     - -0.160
     - -0.363
   * - tt_025C_1v80
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 20 of 22
     - ``cfg_awaddr[7] fall``
     - 2.360
     - 3.163
     - +0.803
   * - tt_025C_1v80
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_awready rise``
     - 3.112
     - 3.212
     - +0.100
   * - tt_025C_1v80
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_awready rise``
     - 3.110
     - 3.210
     - +0.099
   * - tt_025C_1v80
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.828
     - 0.185
     - -0.643
   * - tt_025C_1v80
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 1.061
     - 0.432
     - -0.629
   * - tt_025C_1v80
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready rise``
     - 0.383
     - 0.140
     - -0.243
   * - tt_025C_1v80
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready rise``
     - 0.038
     - 0.347
     - +0.309
   * - tt_025C_1v80
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 3.049
     - 2.673
     - -0.375
   * - tt_025C_1v80
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 3.046
     - 2.672
     - -0.374
   * - tt_025C_1v80
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid rise``
     - 2.492
     - 2.615
     - +0.123
   * - tt_025C_1v80
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid rise``
     - 2.492
     - 2.614
     - +0.123
   * - tt_025C_1v80
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 62 of 64
     - ``cfg_rdata[29] rise``
     - 2.594
     - 3.077
     - +0.483
   * - tt_025C_1v80
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 61 of 64
     - ``cfg_rdata[29] rise``
     - 2.594
     - 3.076
     - +0.483
   * - tt_025C_1v80
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready fall``
     - 0.250
     - 0.301
     - +0.051
   * - tt_025C_1v80
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_rready rise``
     - 0.261
     - 0.342
     - +0.081
   * - tt_025C_1v80
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 3.037
     - 2.752
     - -0.286
   * - tt_025C_1v80
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 3.035
     - 2.749
     - -0.286
   * - tt_025C_1v80
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 2.453
     - 2.974
     - +0.521
   * - tt_025C_1v80
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 2.453
     - 2.973
     - +0.520
   * - tt_025C_1v80
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 61 of 64
     - ``cfg_wdata[18] fall``
     - 0.240
     - 0.664
     - +0.424
   * - tt_025C_1v80
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 64 of 64
     - ``cfg_wdata[15] fall``
     - 0.370
     - 1.500
     - +1.130
   * - tt_025C_1v80
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_wready fall``
     - 2.971
     - 2.720
     - -0.251
   * - tt_025C_1v80
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_wready fall``
     - 2.969
     - 2.718
     - -0.251
   * - tt_025C_1v80
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 8 of 8
     - ``cfg_wstrb[0] fall``
     - 0.269
     - 0.094
     - -0.175
   * - tt_025C_1v80
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 8 of 8
     - ``cfg_wstrb[0] fall``
     - 1.233
     - 2.076
     - +0.843
   * - tt_025C_1v80
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid rise``
     - 0.071
     - -0.042
     - -0.113
   * - tt_025C_1v80
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 2.056
     - 0.604
     - -1.451
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 2 of 2
     - ``clk_ain rise``
     - 1.347
     - 1.483
     - +0.136
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain rise``
     - 0.653
     - 0.677
     - +0.023
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 4.638
     - 4.776
     - +0.138
   * - tt_025C_1v80
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 2 of 2
     - ``clk_ain fall``
     - 0.466
     - 0.499
     - +0.033
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 2.700
     - 2.759
     - +0.060
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 6.253
     - 6.561
     - +0.308
   * - tt_025C_1v80
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core fall``
     - 1.204
     - 1.242
     - +0.039
   * - tt_025C_1v80
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 8 of 8
     - ``out_chan[0] rise``
     - 2.606
     - 2.721
     - +0.115
   * - tt_025C_1v80
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 8 of 8
     - ``out_chan[0] rise``
     - 2.604
     - 2.719
     - +0.116
   * - tt_025C_1v80
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 48 of 48
     - ``out_data[14] fall``
     - 2.640
     - 3.064
     - +0.424
   * - tt_025C_1v80
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 48 of 48
     - ``out_data[14] fall``
     - 2.639
     - 3.060
     - +0.421
   * - tt_025C_1v80
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last rise``
     - 2.554
     - 2.722
     - +0.168
   * - tt_025C_1v80
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last rise``
     - 2.552
     - 2.719
     - +0.167
   * - tt_025C_1v80
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``out_ready rise``
     - 1.197
     - 1.341
     - +0.143
   * - tt_025C_1v80
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready rise``
     - 0.665
     - -0.005
     - -0.670
   * - tt_025C_1v80
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 124 of 128
     - ``out_time[62] rise``
     - 3.340
     - 2.837
     - -0.503
   * - tt_025C_1v80
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 124 of 128
     - ``out_time[62] rise``
     - 3.338
     - 2.835
     - -0.502
   * - tt_025C_1v80
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid fall``
     - 2.924
     - 2.878
     - -0.046
   * - tt_025C_1v80
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid fall``
     - 2.921
     - 2.877
     - -0.044
   * - tt_025C_1v80
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``out_wck_strobe fall``
     - 2.842
     - 2.772
     - -0.070
   * - tt_025C_1v80
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``out_wck_strobe fall``
     - 2.840
     - 2.772
     - -0.068
   * - tt_025C_1v80
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 123 of 128
     - ``ref_ptp_time[13] rise``
     - 0.687
     - 1.220
     - +0.533
   * - tt_025C_1v80
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 122 of 128
     - ``ref_ptp_time[13] rise``
     - -0.307
     - -0.843
     - -0.537
   * - tt_025C_1v80
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``ref_pulse fall``
     - 1.203
     - 0.913
     - -0.291
   * - tt_025C_1v80
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse rise``
     - 1.509
     - 1.198
     - -0.310
   * - tt_025C_1v80
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 63 of 64
     - ``ref_timecode[11] rise``
     - 0.939
     - 1.408
     - +0.469
   * - tt_025C_1v80
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 61 of 64
     - ``ref_timecode[11] rise``
     - -0.581
     - -1.053
     - -0.472
   * - tt_025C_1v80
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.248
     - 0.284
     - +0.036
   * - tt_025C_1v80
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.303
     - 0.329
     - +0.026
   * - tt_025C_1v80
     - ``rst_cfg_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_cfg_n rise``
     - -0.282
     - -0.296
     - -0.014
   * - tt_025C_1v80
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.489
     - -0.612
     - -0.122
   * - tt_025C_1v80
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n fall``
     - 0.269
     - -0.857
     - -1.126
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 0.728
     - 0.785
     - +0.057
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en rise``
     - 0.574
     - 0.450
     - -0.124
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 1.312
     - 1.163
     - -0.148
   * - tt_025C_1v80
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en rise``
     - 1.342
     - 1.074
     - -0.268
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] rise``
     - 0.576
     - 0.744
     - +0.168
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_in[7] rise``
     - -0.335
     - -0.509
     - -0.174
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 14 of 14
     - ``scan_in[0] fall``
     - 1.025
     - 0.723
     - -0.302
   * - tt_025C_1v80
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 13 of 14
     - ``scan_in[0] fall``
     - -0.662
     - -0.296
     - +0.366
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 2 of 2
     - ``scan_out[7] fall``
     - 2.531
     - 2.805
     - +0.275
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 2 of 2
     - ``scan_out[7] fall``
     - 2.529
     - 2.805
     - +0.276
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 13 of 14
     - ``scan_out[3] fall``
     - 3.323
     - 3.777
     - +0.455
   * - tt_025C_1v80
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 13 of 14
     - ``scan_out[3] fall``
     - 3.320
     - 3.770
     - +0.450
   * - ff_n40C_1v95
     - ``ain_chan``
     - ``clk_ain``
     - hold, min
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.081
     - 0.717
     - +0.636
   * - ff_n40C_1v95
     - ``ain_chan``
     - ``clk_ain``
     - setup, max
     - 8 of 8
     - ``ain_chan[0] rise``
     - 0.097
     - -0.594
     - -0.692
   * - ff_n40C_1v95
     - ``ain_data``
     - ``clk_ain``
     - hold, min
     - 48 of 48
     - ``ain_data[7] rise``
     - 0.401
     - 0.737
     - +0.336
   * - ff_n40C_1v95
     - ``ain_data``
     - ``clk_ain``
     - setup, max
     - 48 of 48
     - ``ain_data[7] rise``
     - -0.259
     - -0.617
     - -0.359
   * - ff_n40C_1v95
     - ``ain_valid``
     - ``clk_ain``
     - hold, min
     - 1 of 2
     - ``ain_valid rise``
     - 0.505
     - 0.489
     - -0.016
   * - ff_n40C_1v95
     - ``ain_valid``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``ain_valid rise``
     - 0.645
     - 0.720
     - +0.075
   * - ff_n40C_1v95
     - ``cfg_araddr``
     - ``clk_core``
     - hold, min
     - 20 of 22
     - ``cfg_araddr[5] rise``
     - 0.228
     - -0.061
     - -0.290
   * - ff_n40C_1v95
     - ``cfg_araddr``
     - ``clk_core``
     - setup, max
     - 20 of 22
     - ``cfg_araddr[11] rise``
     - 1.945
     - 1.435
     - -0.510
   * - ff_n40C_1v95
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_arready fall``
     - 1.691
     - 1.781
     - +0.090
   * - ff_n40C_1v95
     - ``cfg_arready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_arready fall``
     - 1.690
     - 1.780
     - +0.090
   * - ff_n40C_1v95
     - ``cfg_arvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_arvalid rise``
     - 0.267
     - 0.077
     - -0.191
   * - ff_n40C_1v95
     - ``cfg_arvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_arvalid fall``
     - 0.425
     - 0.243
     - -0.183
   * - ff_n40C_1v95
     - ``cfg_awaddr``
     - ``clk_core``
     - hold, min
     - 20 of 22
     - ``cfg_awaddr[11] fall``
     - 0.077
     - -0.167
     - -0.244
   * - ff_n40C_1v95
     - ``cfg_awaddr``
     - ``clk_core``
     - setup, max
     - 21 of 22
     - ``cfg_awaddr[7] fall``
     - 1.398
     - 1.825
     - +0.428
   * - ff_n40C_1v95
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``cfg_awready rise``
     - 2.047
     - 2.126
     - +0.080
   * - ff_n40C_1v95
     - ``cfg_awready``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``cfg_awready rise``
     - 2.046
     - 2.124
     - +0.079
   * - ff_n40C_1v95
     - ``cfg_awvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.586
     - 0.140
     - -0.446
   * - ff_n40C_1v95
     - ``cfg_awvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_awvalid fall``
     - 0.606
     - 0.249
     - -0.358
   * - ff_n40C_1v95
     - ``cfg_bready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_bready rise``
     - 0.307
     - 0.131
     - -0.175
   * - ff_n40C_1v95
     - ``cfg_bready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_bready rise``
     - -0.050
     - 0.171
     - +0.221
   * - ff_n40C_1v95
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 1.988
     - 1.767
     - -0.221
   * - ff_n40C_1v95
     - ``cfg_bresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bresp[1] fall``
     - 1.987
     - 1.765
     - -0.221
   * - ff_n40C_1v95
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_bvalid rise``
     - 1.648
     - 1.727
     - +0.078
   * - ff_n40C_1v95
     - ``cfg_bvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_bvalid rise``
     - 1.648
     - 1.726
     - +0.079
   * - ff_n40C_1v95
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, max
     - 61 of 64
     - ``cfg_rdata[29] rise``
     - 1.712
     - 2.012
     - +0.300
   * - ff_n40C_1v95
     - ``cfg_rdata``
     - ``clk_core``
     - clock-to-output, min
     - 61 of 64
     - ``cfg_rdata[29] rise``
     - 1.711
     - 2.011
     - +0.300
   * - ff_n40C_1v95
     - ``cfg_rready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_rready rise``
     - 0.188
     - 0.136
     - -0.052
   * - ff_n40C_1v95
     - ``cfg_rready``
     - ``clk_core``
     - setup, max
     - 1 of 2
     - ``cfg_rready rise``
     - 0.074
     - 0.158
     - +0.085
   * - ff_n40C_1v95
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 1.979
     - 1.817
     - -0.162
   * - ff_n40C_1v95
     - ``cfg_rresp``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rresp[1] fall``
     - 1.977
     - 1.816
     - -0.162
   * - ff_n40C_1v95
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_rvalid fall``
     - 1.621
     - 1.945
     - +0.324
   * - ff_n40C_1v95
     - ``cfg_rvalid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_rvalid fall``
     - 1.621
     - 1.943
     - +0.322
   * - ff_n40C_1v95
     - ``cfg_wdata``
     - ``clk_core``
     - hold, min
     - 60 of 64
     - ``cfg_wdata[18] fall``
     - 0.204
     - 0.489
     - +0.284
   * - ff_n40C_1v95
     - ``cfg_wdata``
     - ``clk_core``
     - setup, max
     - 62 of 64
     - ``cfg_wdata[15] rise``
     - 0.123
     - 0.801
     - +0.678
   * - ff_n40C_1v95
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``cfg_wready fall``
     - 1.959
     - 1.798
     - -0.161
   * - ff_n40C_1v95
     - ``cfg_wready``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``cfg_wready fall``
     - 1.959
     - 1.798
     - -0.161
   * - ff_n40C_1v95
     - ``cfg_wstrb``
     - ``clk_core``
     - hold, min
     - 5 of 8
     - ``cfg_wstrb[0] rise``
     - 0.221
     - 0.092
     - -0.129
   * - ff_n40C_1v95
     - ``cfg_wstrb``
     - ``clk_core``
     - setup, max
     - 8 of 8
     - ``cfg_wstrb[0] fall``
     - 0.719
     - 1.279
     - +0.560
   * - ff_n40C_1v95
     - ``cfg_wvalid``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``cfg_wvalid fall``
     - -0.055
     - 0.019
     - +0.075
   * - ff_n40C_1v95
     - ``cfg_wvalid``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``cfg_wvalid fall``
     - 1.285
     - 0.382
     - -0.903
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, max
     - 2 of 2
     - ``clk_ain rise``
     - 0.895
     - 0.982
     - +0.086
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - clock insertion, min
     - 2 of 2
     - ``clk_ain rise``
     - 0.435
     - 0.450
     - +0.015
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - period, min
     - 2 of 2
     - ``clk_ain fall``
     - 3.352
     - 3.397
     - +0.045
   * - ff_n40C_1v95
     - ``clk_ain``
     - ``clk_ain``
     - pulse width, min
     - 2 of 2
     - ``clk_ain fall``
     - 0.235
     - 0.266
     - +0.031
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - clock insertion, max
     - 2 of 2
     - ``clk_core rise``
     - 1.802
     - 1.852
     - +0.051
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - period, min
     - 2 of 2
     - ``clk_core fall``
     - 4.218
     - 4.149
     - -0.069
   * - ff_n40C_1v95
     - ``clk_core``
     - ``clk_core``
     - pulse width, min
     - 2 of 2
     - ``clk_core fall``
     - 1.144
     - 1.172
     - +0.028
   * - ff_n40C_1v95
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, max
     - 8 of 8
     - ``out_chan[0] rise``
     - 1.720
     - 1.797
     - +0.077
   * - ff_n40C_1v95
     - ``out_chan``
     - ``clk_core``
     - clock-to-output, min
     - 8 of 8
     - ``out_chan[0] rise``
     - 1.718
     - 1.795
     - +0.077
   * - ff_n40C_1v95
     - ``out_data``
     - ``clk_core``
     - clock-to-output, max
     - 48 of 48
     - ``out_data[14] fall``
     - 1.720
     - 1.988
     - +0.269
   * - ff_n40C_1v95
     - ``out_data``
     - ``clk_core``
     - clock-to-output, min
     - 48 of 48
     - ``out_data[14] fall``
     - 1.718
     - 1.987
     - +0.268
   * - ff_n40C_1v95
     - ``out_last``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_last rise``
     - 1.690
     - 1.797
     - +0.108
   * - ff_n40C_1v95
     - ``out_last``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_last rise``
     - 1.688
     - 1.795
     - +0.107
   * - ff_n40C_1v95
     - ``out_ready``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``out_ready rise``
     - 0.818
     - 0.927
     - +0.109
   * - ff_n40C_1v95
     - ``out_ready``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``out_ready rise``
     - 0.362
     - -0.056
     - -0.418
   * - ff_n40C_1v95
     - ``out_time``
     - ``clk_core``
     - clock-to-output, max
     - 121 of 128
     - ``out_time[62] rise``
     - 2.185
     - 1.885
     - -0.300
   * - ff_n40C_1v95
     - ``out_time``
     - ``clk_core``
     - clock-to-output, min
     - 121 of 128
     - ``out_time[62] rise``
     - 2.184
     - 1.884
     - -0.300
   * - ff_n40C_1v95
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, max
     - 2 of 2
     - ``out_valid rise``
     - 1.906
     - 1.941
     - +0.035
   * - ff_n40C_1v95
     - ``out_valid``
     - ``clk_core``
     - clock-to-output, min
     - 2 of 2
     - ``out_valid rise``
     - 1.904
     - 1.940
     - +0.036
   * - ff_n40C_1v95
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, max
     - 1 of 2
     - ``out_wck_strobe fall``
     - 1.873
     - 1.841
     - -0.032
   * - ff_n40C_1v95
     - ``out_wck_strobe``
     - ``clk_core``
     - clock-to-output, min
     - 1 of 2
     - ``out_wck_strobe fall``
     - 1.872
     - 1.841
     - -0.031
   * - ff_n40C_1v95
     - ``ref_ptp_time``
     - ``clk_core``
     - hold, min
     - 122 of 128
     - ``ref_ptp_time[13] rise``
     - 0.488
     - 0.858
     - +0.370
   * - ff_n40C_1v95
     - ``ref_ptp_time``
     - ``clk_core``
     - setup, max
     - 125 of 128
     - ``ref_ptp_time[13] rise``
     - -0.246
     - -0.619
     - -0.372
   * - ff_n40C_1v95
     - ``ref_pulse``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``ref_pulse fall``
     - 0.819
     - 0.636
     - -0.182
   * - ff_n40C_1v95
     - ``ref_pulse``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``ref_pulse rise``
     - 0.960
     - 0.762
     - -0.198
   * - ff_n40C_1v95
     - ``ref_timecode``
     - ``clk_core``
     - hold, min
     - 63 of 64
     - ``ref_timecode[11] rise``
     - 0.678
     - 0.986
     - +0.308
   * - ff_n40C_1v95
     - ``ref_timecode``
     - ``clk_core``
     - setup, max
     - 59 of 64
     - ``ref_timecode[11] rise``
     - -0.454
     - -0.760
     - -0.306
   * - ff_n40C_1v95
     - ``rst_ain_n``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``rst_ain_n fall``
     - 0.163
     - 0.193
     - +0.030
   * - ff_n40C_1v95
     - ``rst_ain_n``
     - ``clk_core``
     - setup, max
     - 1 of 2
     - ``rst_ain_n fall``
     - 0.197
     - 0.219
     - +0.022
   * - ff_n40C_1v95
     - ``rst_core_n``
     - ``clk_ain``
     - setup, max
     - 1 of 1
     - ``rst_core_n rise``
     - -0.330
     - -0.382
     - -0.053
   * - ff_n40C_1v95
     - ``rst_core_n``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``rst_core_n fall``
     - 0.150
     - -0.584
     - -0.733
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 0.485
     - 0.532
     - +0.048
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 0.339
     - 0.206
     - -0.133
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_core``
     - hold, min
     - 2 of 2
     - ``scan_en fall``
     - 0.859
     - 0.785
     - -0.075
   * - ff_n40C_1v95
     - ``scan_en``
     - ``clk_core``
     - setup, max
     - 2 of 2
     - ``scan_en fall``
     - 0.662
     - 0.519
     - -0.143
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_ain``
     - hold, min
     - 2 of 2
     - ``scan_in[7] rise``
     - 0.407
     - 0.518
     - +0.111
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_ain``
     - setup, max
     - 2 of 2
     - ``scan_in[7] rise``
     - -0.259
     - -0.374
     - -0.115
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_core``
     - hold, min
     - 14 of 14
     - ``scan_in[0] rise``
     - 0.798
     - 0.554
     - -0.245
   * - ff_n40C_1v95
     - ``scan_in``
     - ``clk_core``
     - setup, max
     - 13 of 14
     - ``scan_in[0] rise``
     - -0.600
     - -0.311
     - +0.288
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, max
     - 2 of 2
     - ``scan_out[7] fall``
     - 1.670
     - 1.822
     - +0.152
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_ain``
     - clock-to-output, min
     - 2 of 2
     - ``scan_out[7] fall``
     - 1.669
     - 1.821
     - +0.152
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, max
     - 13 of 14
     - ``scan_out[3] fall``
     - 2.209
     - 2.486
     - +0.277
   * - ff_n40C_1v95
     - ``scan_out``
     - ``clk_core``
     - clock-to-output, min
     - 13 of 14
     - ``scan_out[3] fall``
     - 2.207
     - 2.485
     - +0.278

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
check-spares``) fails on that build only because the island of lane 4
stands 433.4 um from its logic, against the plan's 400 um. Their
gate inputs are tied through tie cells of their island and their outputs
are left open. The spare flops are scan flops on the chains of their clock.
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
4.130, 2.206 and 1.481 ns after its edge at the port at ss, tt and ff,
and ``clk_ain`` 2.593, 1.400 and 0.937 ns after its edge (means over the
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

.. list-table:: Signal pins of the release build of 2.3 (commit 8518b18), um, from the abstract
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

.. list-table:: Supply pins of the release build of 2.3 (commit 8518b18), um, from the abstract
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
arrivals off. For ``ref_pulse`` at ss, 5.3 ns and a late arrival of 4.488 ns
give 9.788 ns. The numbers therefore differ by corner, and each corner has an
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

.. list-table:: Port slack of the release build of 2.3 (commit 8518b18) in ns, mode func: flat timing of the netlist and the timing model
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
     - 16.190
     - 16.194
     - 0.745
     - 0.748
   * - west
     - ``ain_valid``
     - ff_n40C_1v95
     - 19.772
     - 19.774
     - 0.336
     - 0.338
   * - west
     - ``ain_data[23]``
     - ss_100C_1v60
     - 19.503
     - 19.510
     - 0.555
     - 0.568
   * - west
     - ``ain_data[23]``
     - ff_n40C_1v95
     - 20.955
     - 20.957
     - 0.167
     - 0.173
   * - west
     - ``rst_ain_n``
     - ss_100C_1v60
     - 11.528
     - 12.623
     - no path
     - no path
   * - west
     - ``rst_ain_n``
     - ff_n40C_1v95
     - 12.667
     - 13.090
     - no path
     - no path
   * - north
     - ``ref_pulse``
     - ss_100C_1v60
     - 0.439
     - 0.443
     - 1.808
     - 1.810
   * - north
     - ``ref_pulse``
     - ff_n40C_1v95
     - 5.302
     - 5.303
     - 0.697
     - 0.698
   * - north
     - ``rst_core_n``
     - ss_100C_1v60
     - 10.480
     - 14.291
     - no path
     - no path
   * - north
     - ``rst_core_n``
     - ff_n40C_1v95
     - 12.360
     - 13.684
     - no path
     - no path
   * - east
     - ``out_ready``
     - ss_100C_1v60
     - 1.120
     - 1.125
     - 0.900
     - 0.902
   * - east
     - ``out_ready``
     - ff_n40C_1v95
     - 4.689
     - 4.691
     - 0.357
     - 0.358
   * - east
     - ``out_data[23]``
     - ss_100C_1v60
     - 4.780
     - 4.773
     - 1.004
     - 1.009
   * - east
     - ``out_data[23]``
     - ff_n40C_1v95
     - 5.885
     - 5.884
     - 0.264
     - 0.265
   * - south
     - ``cfg_awvalid``
     - ss_100C_1v60
     - 9.258
     - 9.102
     - 1.892
     - 1.779
   * - south
     - ``cfg_awvalid``
     - ff_n40C_1v95
     - 12.641
     - 12.611
     - 0.608
     - 0.588
   * - south
     - ``cfg_rdata[0]``
     - ss_100C_1v60
     - 9.195
     - 9.036
     - 2.824
     - 2.675
   * - south
     - ``cfg_rdata[0]``
     - ff_n40C_1v95
     - 12.512
     - 12.481
     - 0.990
     - 0.959
   * - south
     - ``rst_cfg_n``
     - ss_100C_1v60
     - 8.976
     - 11.144
     - no path
     - no path
   * - south
     - ``rst_cfg_n``
     - ff_n40C_1v95
     - 11.869
     - 12.616
     - no path
     - no path
   * - scan
     - ``scan_in[0]``
     - ss_100C_1v60
     - 1.587
     - 1.593
     - 2.181
     - 2.192
   * - scan
     - ``scan_in[0]``
     - ff_n40C_1v95
     - 4.927
     - 4.929
     - 0.833
     - 0.838
   * - scan
     - ``scan_out[7]``
     - ss_100C_1v60
     - 16.081
     - 16.062
     - 2.315
     - 2.319
   * - scan
     - ``scan_out[7]``
     - ff_n40C_1v95
     - 18.171
     - 18.171
     - 0.762
     - 0.762

.. list-table:: Slack differences over every timed port of the release build of 2.3 (commit 8518b18), ns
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
     - 0.012 (``ref_ptp_time[44]``)
     - 0.202 (``cfg_wdata[24]``)
     - 3.811 (``rst_core_n``)
   * - ss_100C_1v60
     - hold
     - 0.000
     - 0.028 (``ain_data[1]``)
     - 0.151 (``cfg_rdata[25]``)
     - none
   * - ff_n40C_1v95
     - setup
     - 0.000
     - 0.005 (``ref_timecode[21]``)
     - 0.052 (``cfg_wdata[24]``)
     - 1.324 (``rst_core_n``)
   * - ff_n40C_1v95
     - hold
     - 0.000
     - 0.009 (``ref_ptp_time[47]``)
     - 0.034 (``cfg_bvalid``)
     - none

.. list-table:: Rising edge of clk_cfg_out at its pin in the release build of 2.3 (commit 8518b18), ns after the clk_core edge
   :header-rows: 1

   * - Corner
     - Early
     - Late
   * - ss_100C_1v60
     - 2.064
     - 2.456
   * - ff_n40C_1v95
     - 0.753
     - 0.832

.. list-table:: Port delays of the functional hand-off SDC of the release build of 2.3 (commit 8518b18), max and min in ns
   :header-rows: 1

   * - Port
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``ain_valid``
     - clk_ain
     - 20.822, 2.374
     - 19.470, 1.330
     - 18.984, 0.890
   * - ``ref_pulse``
     - clk_core
     - 9.788, 3.768
     - 7.615, 2.095
     - 6.856, 1.407
   * - ``out_ready``
     - clk_core
     - 11.188, 3.768
     - 9.015, 2.095
     - 8.256, 1.407
   * - ``out_valid``
     - clk_core
     - 2.212, -3.768
     - 4.385, -2.095
     - 5.144, -1.407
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
     - 11.155, 3.768
     - 8.982, 2.095
     - 8.223, 1.407
   * - ``scan_out[7]``
     - clk_ain
     - 17.523, -2.374
     - 18.875, -1.330
     - 19.361, -0.890

.. End of the port timing.

On the data ports of ``clk_core`` and ``clk_ain``, inputs and outputs, the
model is at most 0.028 ns better and 0.035 ns worse than flat timing. The
two differ in three places, each for a known reason:

* The resets. Their bound of 13.333 ns counts without clock latency, while
  the model has the clock latency of the synchronizers folded into its setup
  arcs, so the model reads better than flat timing by about that latency (up
  to 3.811 ns at ss). Use flat timing for the resets, or treat them as
  asynchronous at the chip, as the block does.
* The configuration ports. Inside the block their registers run on the
  divided clock, which the model cannot show: it relates them to
  ``clk_core``. Its SDC gives back the divided period with multicycle paths
  and the divided clock's uncertainty from ``clk_cfg_out`` to ``clk_core``.
  Flat timing also takes back the pessimism of the ``clk_core`` trunk that
  ``clk_cfg_out`` and the divided clock share, which the model cannot. The
  model is therefore worse on these ports, by 0.141 to 0.202 ns in setup and
  0.081 to 0.151 ns in hold at ss, and by up to 0.052 ns at ff.
* The outputs, before a correction. Both model writers that were tried left
  the aging and OCV derates out of the clock-to-output and clock arcs, though
  their setup and hold arcs carry them. On route-21 that made the models up
  to 1.013 ns better than flat timing at ss (``scan_out``). Each model's SDC
  therefore puts the corner's cell derates on the model's delay arcs, which
  brings the outputs to within 0.035 ns (``scan_out[6]`` at ss) of flat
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
setup +0.439 ns at ss and hold +0.118 ns at ff, the sign-off's figures.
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
variable (``HANDOFF_RUN_NAME="'the release build of 2.3 (commit 8518b18)'"``).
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
