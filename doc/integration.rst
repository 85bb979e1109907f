Fulda-ASRC integration
======================

Fulda-ASRC is one hardened block, ``asrc``, on sky130hd. It is placed in the
chip as a macro of 3,289.92 x 2,200.48 um that contains its own clock trees,
ten SRAMs and a power grid up to met5. This note is for the chip's integrator.
The ports and their behaviour are specified in *Fulda-ASRC interface*, and the
floorplan and supply plan in *Fulda-ASRC specification* (Floorplan, Power).

Views
-----

``make handoff`` writes every view from the routed database of the final stage
into ``build/handoff/``. A view is written again only when the database, its
script or its inputs change. Each corner's parasitics and timing model come
from a session of their own with only that corner loaded. At the end, a check
compares the ports of the LEF, every Liberty model, both netlists and every
SPEF with the ports of ``rtl/asrc.sv``, and fails on a missing, empty or
mismatched view.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``asrc.gds``
     - the block's GDS with the SRAMs merged, pins on the drawing datatype
   * - ``asrc.lef``
     - abstract: signal pins, the VDD and VSS pins on met5, blockage of the
       wells and li1 to met4 over the whole die, and the met5 straps as
       blockage
   * - ``asrc.v``, ``asrc.pg.v``
     - routed netlist, without and with the supply connections
   * - ``asrc_ss_100C_1v60.spef``
     - parasitics with the kit's maximum RC rules
   * - ``asrc_tt_025C_1v80.spef``
     - parasitics with the nominal RC rules
   * - ``asrc_ff_n40C_1v95.spef``
     - parasitics with the minimum RC rules
   * - ``asrc_ss_100C_1v60.lib``
     - timing model at the slow corner, on the long-life grade (8% aging on
       top of the 5% OCV)
   * - ``asrc_tt_025C_1v80.lib``, ``asrc_ff_n40C_1v95.lib``
     - timing models at the typical and fast corners, with the 5% OCV
   * - ``asrc.sdc``
     - the block's functional constraints as kept in ``constraints/``
   * - ``asrc_routed.sdc``
     - the same constraints written out from the routed block, with the port
       budgets tied to reference pins of the built tree

The RC rules are the kit's OpenRCX rules in their Calibre-derived form
(``rules.openrcx.sky130A.{max,nom,min}.calibre``). The rules hold no via
resistance, so the cut layers take the values per cut of the kit's Magic
technology file. The models are written from the constraints without their
``set_driving_cell`` line, because the model would otherwise count the clock
port's driving cell into every arc. The models leave out the exceptions that
end at a clock (the clk_ain crossings), which can only make them tighter. The
SRAMs have a typical view only, so the models' figures at the slow and fast
corners are estimates.

Clocks and resets
-----------------

The chip must provide two clocks and three resets. ``clk_core`` runs at
75 MHz (13.333 ns). ``clk_ain`` runs at 24.576 MHz (40.690 ns) and may be
asynchronous to ``clk_core``. The block divides ``clk_core`` by two for its
configuration bus and sends that clock out on ``clk_cfg_out`` (37.5 MHz). The
AXI4-Lite master must be clocked from ``clk_cfg_out``, because the bus budgets
count from that pin.

``rst_core_n``, ``rst_ain_n`` and ``rst_cfg_n`` are active low. Each is
asserted asynchronously and released through a two-stage synchronizer inside
the block, so the chip needs no synchronizer of its own. A reset must be held
for at least 8 clk_ain cycles with all clocks running, and at power-up all
three are asserted together. ``test_mode`` and ``scan_en`` must be held low
in operation, as the SDC and the timing models assume.

Ports and budgets
-----------------

Every input is assumed to be driven by sky130_fd_sc_hd__buf_4, and every
output to drive 20 fF. A budget is the external delay that the chip may use,
counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``ain_valid``, ``ain_chan``, ``ain_data``
     - west
     - clk_ain
     - input 18.0 ns
   * - ``clk_ain``, ``rst_ain_n``
     - west
     -
     -
   * - ``ref_pulse``, ``ref_timecode``, ``ref_ptp_time``
     - north
     - clk_core
     - input 5.3 ns
   * - ``clk_core``, ``rst_core_n``
     - north
     -
     -
   * - ``out_valid``, ``out_chan``, ``out_data``, ``out_last``, ``out_time``,
       ``out_wck_strobe``
     - east
     - clk_core
     - output 6.7 ns
   * - ``out_ready``
     - east
     - clk_core
     - input 6.7 ns
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - south
     - clk_cfg_out
     - input and output 12.0 ns
   * - ``clk_cfg_out``, ``rst_cfg_n``, ``test_mode``
     - south
     -
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - shift clock
     - half the 40 ns shift period

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.8 V. Its pins are the ends of
the met5 straps on the west and east edges, the last 4 um of each 3.2 um
strap. There are 52 VDD and 53 VSS straps at a pitch of 41.4 um on each
rail, the first VSS strap centred at y = 31.58 um and the first VDD strap at
y = 52.28 um; the sign-off configuration lists them, written from the
floorplan by scripts/power_sources.py. The chip's grid must
join the block at these strap ends only, on both edges. The block's own static
drop, from the strap ends to its cells, is held within 3% of the supply on each
rail with 5 mW for every active SRAM, and it is analysed with feed points at
the strap ends alone. The chip's drop up to the strap ends adds to this, so
the chip's own budget must leave those 3% to the block.

What must not change
--------------------

* The chip routes no signal over the block on met1 to met4. On met5 it may
  route between the straps, as the abstract shows.
* The supply feeds stay at the strap ends on the west and east edges.
  Feeding the straps elsewhere, or leaving one edge out, changes the drop
  that the block was signed off with.
* The port budgets, drive and load above are what the block was closed
  against. A chip that needs more time at a port must have the block closed
  again, not the budget in the SDC changed.
* The AXI4-Lite master is clocked from ``clk_cfg_out``, and ``test_mode``
  and ``scan_en`` stay low outside test.
* The block's views are used as written by ``make handoff``. A change to the
  block, its constraints or its views goes through its own flow and sign-off.
