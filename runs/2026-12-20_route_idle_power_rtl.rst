route-6 and route-7: the idle-power RTL laid out
================================================

The idle-power rework added root gates for ``clk_ain`` and behind the clk_cfg
divider, a reference-capture gate and local gates in the controller, about
1,700 cells in all. Synthesis gave 28,217 cells and 6,032 flops, 99.4% of
them behind a gate, and the new path from the frame-step register to the
frame timer's held phase came out at +0.098 ns in its estimate. After
placement it had 0.74 ns in hand, so it needed no work.

Floorplan and placement
-----------------------

The floorplan script had grouped every ``u_clocks/u_*_gate`` cell with the
clk_core root gates in the channel centre. The guide now takes only the
gates whose clock pin is on the ``clk_core`` port, and gives each of the
eight its own 14 x 11 um box. The ``clk_ain`` gate and the configuration
activity gate are left to the placer, which puts them beside their
registers. The clock entry script finds the gates the same way.

The read captures were the cause of the capacitance misses. The old guides
held each lane's flops anywhere along its SRAM's 720 um edge, and the
interpolator's and the coefficient store's captures anywhere in the slot
between the banks. Every SRAM's ``dout0`` flops now stand in strips 30 um
deep along the pin edge, one strip for each 50 um of pins, the coefficient
banks' strips on both sides of the slot. The configuration registers that
drive the banks' ``din0`` joined the slot.

.. code-block:: text

    [INFO FLW-0903] channel 442.8 to 1751.2 um, slot between banks 190.7 um
    [INFO FLW-0905] guide coef_even_2: 16 cells in 50 x 30 um
    [INFO FLW-0905] guide interpolator: 1911 cells in 723 x 131 um

Clock trees
-----------

The MAC array's tree had leaves of 0.38 to 0.41 ns at the slow corner. Tighter
clusters (12 sinks within 60 um), ``-useful_skew 0`` and a 0.2 ns leaf aim
did not change that, because the tree builder drove the clusters with
``inv_1`` and ``inv_2``. With the leaf cells named (``clkinv_8`` and
``clkinv_16``, ``CTS_LEAF_CELLS``) the worst leaf fell to 0.17 ns. A trial
with clock buffers only (``clkbuf_4`` to ``clkbuf_16``) in the whole tree
raised the array's latency to 4.2 ns and left setup at -1.56 ns after
repair, so it was dropped. The layout tool's tree repair, tried once more
with a 0.5 ns skew aim, undid its own rounds for lost setup slack.

A repeater now stands halfway down the trunk, and a clock net of ten sinks
or fewer gets one buffer halfway between its driver and its sinks in place of
a tree. Before, the tree builder strung seven repeaters along the
``clk_ain`` port net to reach eight sinks. The registers beside a root gate
hang on a buffer of their own.

Repair at global routing
------------------------

Three fixes went into ``flow/global_route_repair.tcl``:

* Timing repair had rebuilt logic onto three ``ref_ptp_time`` port nets, which
  sign-off flagged (``port_buffers``). Any input port that meets logic other
  than a buffer or an inverter gets a buffer again. None needed it in
  route-7.
* The ``test_mode`` nets were skipped by repair because case analysis holds
  them, and one of them reached 1.18 ns at the reset bypass muxes. The case
  analysis is lifted while slew and capacitance are repaired.
* Repair puts repeaters on long root clock nets, so the clock rule is applied
  again before the changed nets are routed.

Results
-------

Both runs went to GDS with no router violation and no antenna violation. The
figures below are from the sign-off tool's quick loop
(``--only slack,electrical,clocks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (old RTL)
     - route-6
     - route-7
   * - Setup slack, func, ss_100C_1v60
     - +0.402 ns
     - +0.264 ns
     - +0.214 ns
   * - Hold slack, func, ff_n40C_1v95
     - +0.124 ns
     - +0.112 ns
     - +0.115 ns
   * - Pins over 0.75 ns, ss_100C_1v60
     - 73
     - 0
     - 9 (``test_mode`` muxes, 1.18 ns)
   * - Pins over their capacitance limit
     - 203
     - 9 (``dout0``, 47.8 fF)
     - 0
   * - Clock pins over 150 ps, tt_025C_1v80
     - 839 (303 ps)
     - 441 (272 ps)
     - 0 (105 ps)
   * - Port skew, func, ss_100C_1v60
     - 1.545 ns
     - 1.614 ns
     - 1.705 ns
   * - Overflow against adjusted capacity (tracks)
     - 563
     - 1,562
     - 1,735
   * - Root clock wires off met3/met4 (clock route report)
     - 19 on 12 nets
     - 59 on 27 nets
     - 39 on 19 nets

With ``scan_en`` held by case analysis at sign-off, 710 registers remain on
port paths in route-7 (mean arrival 3.72 ns at the slow corner). They fall
into three groups, because each gate's tree is built on its own and nothing
balances the trees against each other. That miss stays open.

.. list-table::
   :header-rows: 1

   * - Port registers, route-7
     - Count
     - Clock arrival, ss_100C_1v60
   * - Output stage ``held_data``, behind a local gate
     - 360
     - 4.23 to 4.29 ns
   * - Reference capture (``u_control/u_phase``)
     - 231
     - 2.58 to 3.28 ns
   * - Output registers and their handshake
     - 103
     - 2.72 to 2.78 ns
   * - Lane and history queue registers
     - 14
     - 4.65 to 5.11 ns

route-7 was also checked with one shift clock on both clock ports. Hold then
failed between the ``clk_ain`` FIFO and its synchronizers (-0.514 ns, 29
endpoints) and at ``scan_out[7]``, so the shift SDC keeps its two clocks. The
routers still taper the root nets to met1 and met2 within about 30 um of
each pin, which the spread gates did not prevent.
