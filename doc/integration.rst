Fulda-ASRC integration
======================

Fulda-ASRC is one hardened block, ``asrc``, on sky130hd. It goes into the chip
as a macro of 3,289.92 x 2,200.48 um that contains its own clock trees, ten
SRAMs and a power grid up to met5. The chip can time it flat, from its netlist
and parasitics, or through its Liberty timing models. The ports and their
behaviour are specified in *Fulda-ASRC interface*, and the floorplan, clock
structure and power grid in *Fulda-ASRC specification*.

The figures in this note come from the release build of 2.0
(FIGURE(commit of the release build of 2.0)), a fresh clone of that commit
built from an empty build folder, and from the hand-off views that it
wrote. Release 2.0 builds the function of release 1.3 in one pass from its
RTL, with spare cells, so every layer of the layout is new while the
outline, pins and ports stay those of release 1.0. The sign-off of 2.0
FIGURE(sign-off verdict of the release build of 2.0). Idle power of the
standard cells is FIGURE(idle power, percent of full load, spares in)
against 15%, and the clock-route report finds FIGURE(clock-route faults on
the root and port-skew nets) in the width or the spacing of the root clock
nets and the port-skew nets. The sign-off's electrical check does not hold
the clock trees to the grade's 0.40 ns, so the project's own check of
clock-network transitions stands in for it. That check finds
FIGURE(clock-network pins over 0.40 ns, of all, at ss, tt and ff). The
tables that scripts write name the run they were written from, and a later
run replaces them.

Release 2.0 at the ports
------------------------

Release 2.0 is a new base-layer build with the function of release 1.3.
Chip integration sees these changes:

* Every layer of the block is new, the base layers included, so the chip
  takes the whole GDS of 2.0. No mask of 1.3 can be kept.
* The pins and ports are unchanged. The abstract has the 354 signal pins
  of release 1.0's table in the same layer, shape and place
  (FIGURE(make handoff-check on the release build of 2.0: pins equal, of
  354)), the supply pins at the same strap ends and the same blockages.
* The function at the ports is that of release 1.3, including the reset
  behaviour of the AXI port, and every bench run of the testbench gives the
  same trace at every port as on release 1.0's RTL (FIGURE(port-trace check
  of the release build of 2.0, runs identical of 12)).
* The clock trees, the placement and the routing are new, so the timing
  models, parasitics and netlists are new too. The chip must time 2.0 again
  with its own views. The table below lists the arcs of the Liberty models
  that moved against 1.3's.
* The block contains spare cells, described below. They change nothing at
  the ports.

``make handoff-compare RELEASE_VIEWS=DIR`` compares every arc of the three
hand-off Liberty models with those of release 1.3 in ``DIR`` (the
``build/handoff/`` folder of 1.3's release build), corner by corner, and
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

FIGURE(table of the Liberty arcs of the release build of 2.0 that moved
against release 1.3, written by make handoff-compare with DOC set)

.. End of the Liberty arcs.

The spare cells stand in islands beside the control and configuration
logic, where the ECOs of releases 1.2 and 1.3 fell (the AXI slave, the
stream control and lock detector, the output stage, the input capture and
FIFO), and beside each MAC lane cluster and the history-store logic (FIGURE(spare islands and cells of the release build of
2.0)). Their gate inputs are tied through tie cells of their island and
their outputs are left open. The spare flops are scan flops on the chains of
their clock. A later functional change of the block uses them by metal
alone: the block is changed on the layers that *Fulda-ASRC specification*,
Spare cells, allows, signed off again with those layers and the rest of the
layout held frozen, and handed over with the same abstract and pins. The
chip then replaces only those layers of the block.

Clocks
------

The chip provides two clocks. ``clk_core`` runs at 75 MHz (13.333 ns) and
enters on the north edge. ``clk_ain`` runs at 24.576 MHz (40.690 ns), enters
on the west edge and may be asynchronous to ``clk_core``. The constraints
assume that a sky130_fd_sc_hd__buf_4 drives each clock port, as every other
input. Inside the block the registers on port paths see ``clk_core``
FIGURE(clk_core latency at the port registers at ss, tt and ff, ns) after
its edge at the port, and ``clk_ain`` FIGURE(clk_ain latency at the port
registers at ss, tt and ff, ns) after its edge (means over the port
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
  asserted (as the block sees them, two ``clk_core`` edges late). A reset of
  one domain alone never stops it. The master gets no clock edge during the
  joint reset, so it must reset asynchronously or stay in reset until
  ``clk_cfg_out`` runs again.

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

.. list-table:: Signal pins of the release build of 1.3 (commit b4d8e26, reset ECO of release 1.2), um, from the abstract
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

.. list-table:: Supply pins of the release build of 1.3 (commit b4d8e26, reset ECO of release 1.2), um, from the abstract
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
figures rested on the SRAMs' typical-only view (FIGURE(port paths through an
SRAM in the release build of 2.0)). The script wrote the
tables below.

.. Port timing: written by scripts/handoff_timing.py, do not edit by hand.

.. list-table:: Port slack of the release build of 1.3 (commit b4d8e26, reset ECO of release 1.2) in ns, mode func: flat timing of the netlist and the timing model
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
     - 15.167
     - 15.172
     - 0.791
     - 0.793
   * - west
     - ``ain_valid``
     - ff_n40C_1v95
     - 19.509
     - 19.511
     - 0.335
     - 0.336
   * - west
     - ``ain_data[23]``
     - ss_100C_1v60
     - 19.213
     - 19.220
     - 0.994
     - 1.008
   * - west
     - ``ain_data[23]``
     - ff_n40C_1v95
     - 20.817
     - 20.820
     - 0.328
     - 0.333
   * - west
     - ``rst_ain_n``
     - ss_100C_1v60
     - 11.485
     - 12.614
     - no path
     - no path
   * - west
     - ``rst_ain_n``
     - ff_n40C_1v95
     - 12.642
     - 13.077
     - no path
     - no path
   * - north
     - ``ref_pulse``
     - ss_100C_1v60
     - 1.433
     - 1.439
     - 1.408
     - 1.416
   * - north
     - ``ref_pulse``
     - ff_n40C_1v95
     - 5.469
     - 5.471
     - 0.564
     - 0.568
   * - north
     - ``rst_core_n``
     - ss_100C_1v60
     - 10.358
     - 13.794
     - no path
     - no path
   * - north
     - ``rst_core_n``
     - ff_n40C_1v95
     - 12.352
     - 13.672
     - no path
     - no path
   * - east
     - ``out_ready``
     - ss_100C_1v60
     - 1.293
     - 1.297
     - 0.859
     - 0.861
   * - east
     - ``out_ready``
     - ff_n40C_1v95
     - 4.798
     - 4.799
     - 0.331
     - 0.332
   * - east
     - ``out_data[23]``
     - ss_100C_1v60
     - 3.568
     - 3.560
     - 1.961
     - 1.966
   * - east
     - ``out_data[23]``
     - ff_n40C_1v95
     - 5.485
     - 5.485
     - 0.599
     - 0.600
   * - south
     - ``cfg_awvalid``
     - ss_100C_1v60
     - 8.449
     - 8.272
     - 1.425
     - 1.322
   * - south
     - ``cfg_awvalid``
     - ff_n40C_1v95
     - 12.355
     - 12.309
     - 0.498
     - 0.486
   * - south
     - ``cfg_rdata[0]``
     - ss_100C_1v60
     - 9.770
     - 9.613
     - 2.499
     - 2.349
   * - south
     - ``cfg_rdata[0]``
     - ff_n40C_1v95
     - 12.714
     - 12.682
     - 0.836
     - 0.804
   * - south
     - ``rst_cfg_n``
     - ss_100C_1v60
     - 8.602
     - 11.019
     - no path
     - no path
   * - south
     - ``rst_cfg_n``
     - ff_n40C_1v95
     - 11.750
     - 12.568
     - no path
     - no path
   * - scan
     - ``scan_in[0]``
     - ss_100C_1v60
     - 3.286
     - 3.291
     - 0.928
     - 0.930
   * - scan
     - ``scan_in[0]``
     - ff_n40C_1v95
     - 5.434
     - 5.436
     - 0.354
     - 0.355
   * - scan
     - ``scan_out[7]``
     - ss_100C_1v60
     - 16.575
     - 16.557
     - 1.961
     - 1.964
   * - scan
     - ``scan_out[7]``
     - ff_n40C_1v95
     - 18.312
     - 18.312
     - 0.643
     - 0.645

.. list-table:: Slack differences over every timed port of the release build of 1.3 (commit b4d8e26, reset ECO of release 1.2), ns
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
     - 0.012 (``ref_timecode[15]``)
     - 0.198 (``cfg_wdata[13]``)
     - 3.437 (``rst_core_n``)
   * - ss_100C_1v60
     - hold
     - 0.000
     - 0.033 (``ref_timecode[20]``)
     - 0.151 (``cfg_rdata[23]``)
     - none
   * - ff_n40C_1v95
     - setup
     - 0.000
     - 0.003 (``ref_timecode[7]``)
     - 0.051 (``cfg_wdata[13]``)
     - 1.319 (``rst_core_n``)
   * - ff_n40C_1v95
     - hold
     - 0.000
     - 0.015 (``ref_timecode[20]``)
     - 0.033 (``cfg_rdata[8]``)
     - none

.. list-table:: Rising edge of clk_cfg_out at its pin in the release build of 1.3 (commit b4d8e26, reset ECO of release 1.2), ns after the clk_core edge
   :header-rows: 1

   * - Corner
     - Early
     - Late
   * - ss_100C_1v60
     - 2.069
     - 2.461
   * - ff_n40C_1v95
     - 0.761
     - 0.841

.. list-table:: Port delays of the functional hand-off SDC of the release build of 1.3 (commit b4d8e26, reset ECO of release 1.2), max and min in ns
   :header-rows: 1

   * - Port
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``ain_valid``
     - clk_ain
     - 20.666, 2.244
     - 19.380, 1.248
     - 18.924, 0.836
   * - ``ref_pulse``
     - clk_core
     - 9.396, 3.442
     - 7.421, 1.919
     - 6.728, 1.292
   * - ``out_ready``
     - clk_core
     - 10.796, 3.442
     - 8.821, 1.919
     - 8.128, 1.292
   * - ``out_valid``
     - clk_core
     - 2.604, -3.442
     - 4.579, -1.919
     - 5.272, -1.292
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
     - 10.763, 3.442
     - 8.788, 1.919
     - 8.095, 1.292
   * - ``scan_out[7]``
     - clk_ain
     - 17.679, -2.244
     - 18.965, -1.248
     - 19.421, -0.836

.. End of the port timing.

On the data ports of ``clk_core`` and ``clk_ain``, inputs and outputs, the
model is at most FIGURE(model better than flat, most, ns) better and
FIGURE(model worse than flat, most, ns) worse than flat timing (release 1.3:
0.033 and 0.037 ns). The two differ in three places, each for a known
reason:

* The resets. Their bound of 13.333 ns counts without clock latency, while
  the model has the clock latency of the synchronizers folded into its setup
  arcs, so the model reads better than flat timing by about that latency (up
  to FIGURE(model better than flat at the resets, ns, at ss), against 3.437 ns
  in release 1.3). Use flat timing for the resets, or treat them as
  asynchronous at the chip, as the block does.
* The configuration ports. Inside the block their registers run on the
  divided clock, which the model cannot show: it relates them to
  ``clk_core``. Its SDC gives back the divided period with multicycle paths
  and the divided clock's uncertainty from ``clk_cfg_out`` to ``clk_core``.
  Flat timing also takes back the pessimism of the ``clk_core`` trunk that
  ``clk_cfg_out`` and the divided clock share, which the model cannot. The
  model is therefore worse on these ports, by FIGURE(setup and hold, ns, at
  ss and ff) (release 1.3: 0.137 to 0.198 ns in setup and 0.079 to
  0.151 ns in hold at ss, and up to 0.051 ns at ff).
* The outputs, before a correction. Both model writers that were tried left
  the aging and OCV derates out of the clock-to-output and clock arcs, though
  their setup and hold arcs carry them. On route-21 that made the models up
  to 1.013 ns better than flat timing at ss (``scan_out``). Each model's SDC
  therefore puts the corner's cell derates on the model's delay arcs, which
  brings the outputs to within FIGURE(outputs, model against flat, most, ns)
  of flat timing (release 1.3: 0.037 ns).

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.8 V. Its supply pins are the
last 4 um of each met5 strap at the west and east edges (table under
`Pins`_), and the chip's grid must join the block there, on both edges and at
every strap. The sign-off analysed the block's static drop with its feed
points at these strap ends alone (``signoff/asrc.toml``, written from the
floorplan by ``scripts/power_sources.py``). It took each instance's power from
the workload run at tt, FIGURE(total power and current of the drop analysis,
mW and mA) in all (release 1.3: 57.4 mW, 31.9 mA), with every SRAM at 5.25 mW:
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
     - FIGURE(VDD drop, mV and percent; releases 1.0 to 1.3: 3.48 mV, 0.19%)
     - FIGURE(VDD worst point)
     - FIGURE(VDD left for the chip, mV and percent)
   * - VSS
     - FIGURE(VSS drop, mV and percent; releases 1.0 to 1.3: 3.43 mV, 0.19%)
     - FIGURE(VSS worst point)
     - FIGURE(VSS left for the chip, mV and percent)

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
     - FIGURE(flops per chain 0 to 6, spare flops included; release 1.0: 819 each and 820 on chain 6)
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_ain
     - FIGURE(flops on chain 7, spare flops included; release 1.0: 273)

A full load of the longest chain takes FIGURE(cycles and us at 25 MHz of
the longest chain; release 1.0: 820 cycles, 32.8 us). The scan ports stand on the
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
FIGURE(nets and wire capacitance against the sign-off's; flat worst setup
and hold against the sign-off's).

At the end, ``make handoff`` checks the views. The port check compares the
ports of the LEF, every model, both netlists and every SPEF with those of
``rtl/asrc.sv``. The SDC check reads each of the twelve hand-off SDCs in a
plain sta session, with the netlist and the cell Liberty of its corner or
with the model and a wrapper netlist, and fails on any warning or error while
reading, on any SDC that sources a file, reads the environment or names the
sign-off's installation, and on any SDC in the folder that it did not
write. It also reads two spoiled copies, one that sources the sign-off's
SDC procedures and one with a misspelt port, and fails unless both fail. On the
release build of 2.0 the port check passed FIGURE(port check items passed,
views and port bits, pins against release 1.0's table, spoiled copies
refused) and the SDC check FIGURE(SDC check: files read without a warning,
spoiled copies refused). On 1.3's build they passed 13 of 13 items and read
12 of 12 files.

``make handoff-timing DOC=doc/integration.rst HANDOFF_RUN_NAME=route-NN``
writes the pin and port timing tables of this note again from the views of
that run. For this note it ran in the release build's own checkout, on its
views, with ``DOC`` naming this file, and the run name was quoted twice
(``HANDOFF_RUN_NAME="'the release build of 2.0 (commit FIGURE(commit))'"``),
because the rule passes it to the scripts unquoted. ``make handoff-compare``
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
