Route-10 to route-21: port skew, the ungated tree and the root clock layers
==========================================================================

Route-8 left one sign-off miss, the port-register skew of clk_core (1.695 ns
at ss_100C_1v60 against 0.5 ns), and three open project checks: idle power
(20.0% of full load against 15%), the clock-route report (41 faults) and the
planned-size line of the locked limits. This round worked on the first three
and declared RTL freeze. Every run below is a whole flow or a restart from a
stage; the figures name the run and the tool that gave them.

Floorplan of the RTL freeze
---------------------------

``scripts/floorplan_size.py`` on the synthesized netlist of the last RTL
change (28,217 cells) gives a core of 3,269.68 x 2,178.72 um at 45% and a die
of 3,289.92 x 2,200.48 um, 11.5 x 5.4 um more than the floorplan of the
26,012-cell netlist. The sign-off feed points are now written from the
floorplan's strap-end pins by ``scripts/power_sources.py``; its check failed
on the old list, whose east points stood at 3,277.42 um and which lacked the
53rd VSS strap, before ``--write`` replaced it. ``make check-power-sources``
repeats the comparison.

Root clock nets
---------------

The global router holds its clock layer range (met3 and met4) only for clock
nets that reach no register or gate clock pin. The trunk into the eight root
gates, the ungated registers' net, the clk_ain entry net and the net into the
configuration activity gate therefore had met1 and met2 guides only; the
incremental route after repair rerouted others the same way. Each root net
now gets the layer range of its own (``set_net_routing``), and a whole global
route follows the incremental one. The report went from 41 faults (route-8)
to 76 (route-10, before the per-net range) and then to 2 to 4:

.. code-block:: text

    route-14:  FAIL clk_ain: 1.62 um on met4 at width 0.3
    route-21:  FAIL clk_ain: 1.62 um on met4 at width 0.3
               FAIL _1300_: 1.23, 3.52 and 4.76 um on met3 at width 0.3

Wire inside a clock port's own pin shape no longer counts; the clock pins are
0.6 um wide, as wide as the rule's wires. What is left is where the router
narrows a wire to default width close to a pin: a 1.6 um met4 jog at the
clk_ain pin, and, in route-19 and route-21, three tapered met3 pieces at the
output root gate's clock output. The row stays in ``signoff/pending``.

Port skew
---------

The 710 clk_core port registers sat on gated trees built one by one: the
output frame registers and reference captures 1.0 to 2.4 ns before the mean
clock arrival, the 360 held output words up to 0.9 ns after it behind a
nested gate, and the MAC array and history queues (2,800 of 5,357 sinks) at
4.6 to 5.3 ns setting the mean. ``flow/port_skew.tcl`` now runs behind global
routing, ahead of the repairs, on global-route parasitics:

* late groups climb their tree to an earlier net, behind a buffer of their
  own; a nested gate whose port registers are late on the whole moves its
  own clock pin the same way;
* early groups get a buffer of their own and delay cells in front of it;
* the clk_core reset synchronizers are held to the mean too (route-19).

Two other attempts were dropped. Lifting whole gated trees towards the MAC
array's latency (route-12) put the mean at 4.5 ns and the port registers
within 0.25 ns, but the paths between lifted and unlifted trees missed setup
by up to 1.37 ns and the reset tree by 5.4 ns. A held-data tree whose trunk
buffer drove 33 leaves (route-14) met sign-off but read 0.50 ns edges in the
flow's own extraction; a middle level (route-15) came with a placement that
failed global routing, so route-19 uses two levels again.

The tree of the held data is built by the flow (``OWN_TREE_*`` in
``flow/config_cts.mk``): the tree builder had given its 360 registers 1.65 ns
of tree with 0.38 ns edges inside a region of 250 um.

.. list-table::
   :header-rows: 1

   * - Run (sign-off, slack, clocks and electrical only)
     - Port skew, ss
     - Setup, ss
     - Hold, ff
     - Slew and load
     - Clock pin, tt
   * - route-8 (whole sign-off)
     - 1.695 ns
     - +0.191 ns
     - +0.115 ns
     - pass
     - 114 ps
   * - route-13
     - 0.236 ns
     - -0.071 ns
     - +0.144 ns
     - 4 SRAM ``din0`` pins at 0.87 to 1.04 ns
     - 148 ps
   * - route-14, with the routed-design repair
     - 0.238 ns
     - +0.234 ns
     - +0.133 ns
     - pass
     - 148 ps

Repair on the routed design
---------------------------

``flow/eco.tcl`` runs before the fill cells: extraction with the kit's
maximum RC rules, then ``repair_routed_timing`` for setup and limits with the
scan enable held low, three rounds. It took route-14 from the 0.071 ns setup
miss and the four slow SRAM data pins of route-13 to a clean sign-off of
slack and electrical; in route-19 it ended at +0.126 ns of setup in its own
extraction.

Runs that failed
----------------

* route-12, route-18: after the port-skew step, hold repair at global routing
  put two nanoseconds of delay cells on the reset tree (removal checks from
  the early ungated tree), and recovery missed by 5.2 to 6.8 ns. Route-19
  holds the reset synchronizers to the mean and the miss is gone.
* route-15, route-16, route-17: with a 4 um high clk_ain pin the placement
  changed, and after about 1,300 hold cells the global route overflowed in
  the channel below the first two history SRAMs (GRT-0232). Leaves at
  0.22 ns (route-16) and a hold margin of 0.05 ns (route-17) did not change
  that. The pin is 0.6 um high again.

* route-20: taps beside groups of up to four pins, a late window of
  0.15 ns and a tighter clock-path limit in the routed repair. The reset
  input ``rst_core_n`` then reached its synchronizer through a chain of
  about 100 buffers, and setup missed by 11.8 ns in sign-off; the changes
  were taken back.

The third whole sign-off
------------------------

Route-21 is route-19's flow with the layout tool's own commands moved behind
the procedures of ``tools/layout_commands.tcl``; global routing came out the
same, and the routed repair ended at +0.058 ns in its own extraction. The
whole run (``make signoff SIGNOFF_FLAGS=--record``, four jobs) took 56
minutes, DRC the longest part:

.. code-block:: text

    FAIL  clocks       19 of 22 items passed, 2074 s
            fail slew/func/tt_025C_1v80: 152.1 ps (at most 150), u_history/gen_sram[5].u_queue/entries[1][18]$_DFFE_PP_/CLK; 1 of 6007 pins over
            fail port_skew/func/ss_100C_1v60/clk_core: 0.54528 ns (at most 0.5), u_array/gen_lane[7].u_lane/captured[22]$_DFF_P_/CLK at 4.967, mean 4.422; 1 of 710 port registers over
    SIGNOFF FAIL asrc (not signed off): 28 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-8
     - route-21
     - Target
   * - Setup slack, func, ss_100C_1v60
     - +0.191 ns
     - +0.187 ns
     - 0
   * - Hold slack, func, ff_n40C_1v95
     - +0.115 ns
     - +0.143 ns
     - 0
   * - Setup slack, shift, ss_100C_1v60
     - +4.019 ns
     - +4.940 ns
     - 0
   * - Port skew, ss_100C_1v60
     - 1.695 ns
     - 0.545 ns (one register of 710)
     - 0.5 ns
   * - Clock pin transition, tt_025C_1v80
     - 114 ps
     - 152.1 ps (one pin of 6,007)
     - 150 ps
   * - Static IR drop
     - 0.20%
     - 0.19%
     - 3%
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0
   * - Utilization
     - 48.0%
     - 48.0%
     -

Both misses are scan-chain ends that a late climb of the port-skew step put
behind a ``clkbuf_8`` halfway between the tree and the register: 315 um of
wire to the MAC lane's register and 400 um to the history queue's. Global-route
parasitics read the first at 0.08 ns after the mean. Putting such taps beside
their registers is the fix that route-20 tried; it came with the reset chain
above, and was not repeated in this round. Both stand in ``signoff/pending``.

The project's own checks ran after the run: scan shift through all eight
chains, X propagation and clock gating (99.4% of 6,007 flops) passed, and
the feed points match the floorplan. Idle power did not (20.3%, below), and
the clock-route report found 4 faults.

Idle power
----------

Gathering the ungated registers beside the root gates took the idle clock
power from 0.584 to 0.300 mW (route-10, 17.5% in all), but the frame timer's
low count, gathered too, then drove long wires to its capture registers. With
the frame timer left by its logic the ungated tree spans the die again, and
the port-skew delay cells of the two reference-pulse registers add about
0.03 mW; route-13 measured 19.7% and route-21 20.3% (1.032 mW against
5.093 mW, of which 0.536 mW of clock in idle). The row stays open; the next step is in the
RTL, holding the timer's low count off the capture registers while they are
idle.
