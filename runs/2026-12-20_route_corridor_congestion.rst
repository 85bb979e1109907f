route-2 and route-3: congestion over the clock corridor
=======================================================

With the root nets marked as clocks (route-2), and then with the tree's own
wide rules turned off (route-3), global routing stopped after the repair
steps::

    [WARNING GRT-1285] 258 nets must cross the edge of the area from (1283.4, 1752.6) to (1849.2, 2159.7) um,
      but at these settings the router counts 180 tracks across it, so the route can't finish.
      Macros there: u_history/gen_sram[1].u_sram/u_macro, u_history/gen_sram[2].u_sram/u_macro.
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 325% near (1780.2, 1752.6) um.
    [ERROR GRT-0232] Routing congestion too high.

The crowded spot is the mouth of the gap between history SRAMs 1 and 2,
where the clock trunk comes down. The new netlist of the MAC lane moved the
pin placer: all 99 north pins (``ref_*``, ``rst_core_n`` and ``clk_core``)
stood between x = 1,600 and 2,000 um, above that gap, and every reference net
had to pass through it. In route-1 the same spot had been the tightest at
126%.

The tree builder's own wide rule on the upper half of each tree (route-2 gave
it to ``clknet_2_0_0_clk_ain`` and others) was taken off in route-3, since the
grade asks for the rule only on the root nets. That alone did not clear the
gap. The reference pins now stand over the west column, where the
controller takes them (``flow/pins.tcl``), and ``clk_core`` keeps its place
over the gap.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Peak demand at (1780, 1752) um
     - 326%
     - 329%
   * - Global routing congestion total (tracks)
     - 4,395
     - 3,339
   * - Setup WNS after the tree, slow (ns)
     - +0.27
     - +0.11
   * - Hold WNS after the tree, fast (ns)
     - +0.13
     - +0.13
