Release 2.0: one-pass base-layer build with spare-cell islands
==============================================================

Release 2.0 builds the function of release 1.3 from ``rtl/`` in one pass,
on release 1.0's outline and pins, with 566 spare cells in 13 islands. The
release build is a fresh clone of commit ee908ae with an empty ``build/``
and ``make signoff SIGNOFF_FLAGS=--record``; its routed DEF is byte for
byte that of run int-6 below (SHA-256 0be9c8b7...). Its sign-off verdict
and figures are in `Release build`_.

Runs
----

Every run is ``make final`` on the committed flow of its commit, then
``signoff run signoff/asrc.toml --only parasitics,slack,clocks,electrical``
and ``make clock-route-report`` on the routed layout. Setup is at
ss_100C_1v60 with OCV, aging derate and 3% uncertainty, hold at
ff_n40C_1v95, port skew of clk_core at ss, clock pins at tt.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold (ns)
     - Port skew (ns), clock pin (ps)
     - Clock-route faults
     - Verdict of the four checks
   * - baseline
     - one-pass flow, no spares, 1.3's routing hooks
     - +0.249 / +0.135
     - 0.310, 127.1
     - 19
     - pass
   * - cts
     - clusters within 120 um in place of 60 (``runs/2026-12-22_release_2_0_clock_tree.rst``)
     - +0.684 / +0.087
     - 0.227, 130.9
     - not run
     - pass
   * - int-2
     - spares with 36 flops in the lane and interpolator islands, with the tree change
     - +0.366 / +0.129
     - 0.256, 129.2
     - not run
     - pass
   * - int-3
     - spare flops moved to the four control islands (964c182)
     - +0.503 / +0.127
     - 0.245, 129.2
     - 2
     - electrical fail: 2 pins at 0.869 ns
   * - int-4
     - routed repair's slew margin 3% to 25%
     - not measured: the session ended during the run
     -
     -
     -
   * - int-5
     - int-4's change again, with the root-net via stacks kept clear of the grid's pads (6eb43cc)
     - +0.658 / +0.127
     - 0.250, 129.2
     - 2
     - pass
   * - int-6
     - other nets moved off the rule spacing of root nets after the repair (ee908ae)
     - the layout of the release build
     -
     - 0
     - see `Release build`_

Failed attempts and why
-----------------------

- **Spare flops in the lane islands (int-2).** The 36 spare flops of the
  lane and interpolator islands hung on the array gate's tree, which then
  grew from 15 to 21 and 22 levels and took clk_core's mean insertion at ss
  from 4.01 to 4.58 ns. The plan moved them to the four control islands,
  19 each, beside the control logic's own gates (964c182); insertion came
  back to 3.88 ns on int-3.
- **A slew margin of 3% in the routed repair (int-3).** ``cfg_rready``'s
  second repeater drives 440 um of met4 across the south SRAM gap (112 fF).
  The repair's extraction had every pin under its 0.679 ns limit; the
  sign-off read 0.869 ns at ss on two pins. A margin of 25% (0.525 ns
  during the repair) passed on int-5. The cause of the difference between
  the two extractions on this net was not traced.
- **Tighter widening checks (route2 branch).** A corner fault of a port-skew
  net (0.407 um to a signal wire's end) stayed when the widening step's own
  check was made stricter, so the router drew it; that change was not kept
  (``runs/2026-12-22_release_2_0_clock_routing.rst``).
- **Via stacks alone (int-5).** With stacks on every root-net sink, the
  clk_core trunk's met3 stub at a repeater pin still ended 0.545 um from the
  via of the next cell's root net (``net10884``), on the same met3 track,
  against 0.60 um. The router holds a rule net to the rule's spacing along
  its wires but counts a line end without its extension. The fix
  (``flow/clock_clearance.tcl``, int-6) finds every met3 and met4 shape
  within the rule's spacing of a rule net's shape, turns the part within
  that spacing into a routing obstruction, routes the marked net again
  (from its via stacks, if it is a rule net) and removes the obstruction.
  On int-6 it found that one place, routed ``net10884`` again in one round,
  and the report then found 0 faults.

Spare plan as built
-------------------

``make check-spares`` on the routed DEF of the release build (the same as
int-6's): 566 of 566 cells by kind in 13 islands, 73 tie cells, 0 faults,
0 spares used. Every spare output is open with a new mcon as its reach (490
pins); every tied input and every flop pin reaches met1 at its routed
contact (1,419 pins). ``make check-spares-fault`` takes ``spare_config_0/A``
off its tie net in a copy and the check fails on that pin.

.. list-table:: Islands (um; distance from the centre of the logic the island serves, with the plan's limit)
   :header-rows: 1

   * - Island
     - Cells, ties
     - Lower left
     - Distance, limit
     - Clock gate of its flops
   * - config
     - 65, 9
     - 1443.0, 911.2
     - 10.5, 100
     - ``u_clocks/u_cfg_activity_gate``
   * - control
     - 65, 9
     - 1443.0, 1028.2
     - 10.8, 100
     - ``u_clocks/u_input_gate``
   * - output
     - 65, 9
     - 2814.3, 1079.8
     - 163.0, 200
     - ``u_output/u_dither/u_fill_gate``
   * - input
     - 65, 9
     - 1352.4, 1175.0
     - 4.0, 100
     - ``u_clocks/u_input_gate``
   * - interpolator
     - 34, 5
     - 1141.3, 1077.1
     - 328.5, 400
     - no flops
   * - lane0 to lane3 (north)
     - 34, 5 each
     - 1137.1 to 2683.2, 1468.8 to 1471.5
     - 100.9 to 351.6, 150 or 400
     - no flops
   * - lane4 to lane7 (south)
     - 34, 5 each
     - 1139.9 to 2677.7, 709.9 to 712.6
     - 102.7 to 375.4, 150 or 400
     - no flops

By kind: 94 inv_2, 86 nand2_2, 86 nor2_2, 43 each of a21oi_2, o21ai_2,
mux2_2 and xor2_2, 26 each of buf_2 and buf_8, and 76 sdfrtp_1 (19 in each
control island), as the plan in *Fulda-ASRC specification* gives.

Clock tree
----------

The tree change (clusters within 120 um) and its limits are in
*Release 2.0: clock insertion, the global skew figure and the sink
clusters*. What limits insertion: the trunk from the north-edge pin to the
root gates (about 1.4 ns with the root gate), set by the floorplan; the
array tree's 15 levels under a binary tree, which every cluster passes
whatever its distance; and clusters larger than about 20 registers, which
broke the 140 ps clock-pin aim. The port-skew step needs the mean to stay
where the port registers are, so the tree was shortened no further.

Release build
-------------

A fresh clone of ee908ae with an empty ``build/`` (the machine's cache, no
``../shared`` beside it, so the lock check there was not applicable).
``make signoff SIGNOFF_FLAGS="--record --release"`` built the layout in 13
minutes and then stopped at ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``; its project
checks were stopped. ``make signoff SIGNOFF_FLAGS=--record`` then ran on the
same build and ended ``SIGNOFF PASS asrc: 29 passed; not applicable: lock,
frozen, rebuilt, levels, record`` (the sign-off run about 50 minutes, DRC
the longest at 2,979 s), every project check passed, and it exited 0.
``signoff run signoff/asrc.toml --release -j 4`` on the same build then
ended ``SIGNOFF PASS asrc: 30 passed; not applicable: lock, frozen,
rebuilt, levels``.
``signoff lock`` in the working checkout: ``LOCK PASS``. ``.ci/run`` in a
fresh clone of ee908ae with an empty HOME passed in 9 min 47 s.

``make handoff`` on the build passed: 354 signal pins as in release 1.0's
table, 13 of 13 port items, 12 of 12 SDC files read alone. ``make
handoff-compare`` ran against the views of release 1.3, rebuilt for this in
a fresh clone of 0966e80 with ``make handoff`` (its reset ECO's DEF again
had the recorded SHA-256 bbffff5c...): 1,379, 1,348 and 1,326 of 1,397 arcs
moved by 10 ps or more at ss, tt and ff.

.. list-table:: Every README target, release 1.3 (release build of b4d8e26) and 2.0 (release build of ee908ae)
   :header-rows: 1

   * - Target
     - Limit
     - 1.3
     - 2.0
   * - clk_core setup, ss_100C_1v60, OCV, aging derate, 3% uncertainty
     - slack >= 0
     - +0.565 ns
     - +0.658 ns
   * - Hold, all corners, 50 ps
     - slack >= 0
     - +0.135 ns
     - +0.127 ns at ff_n40C_1v95
   * - Scan shift setup at 25 MHz, every chain
     - slack >= 0
     - +4.565 ns
     - +5.101 ns at ss
   * - Frame time at 8 lanes, latency constant
     - <= 144 cycles
     - 143
     - 143
   * - Data transition and load
     - <= 0.75 ns, Liberty loads
     - 0 pins over
     - 0 pins over
   * - Clock-pin transition at tt (closure aim 140 ps)
     - <= 150 ps
     - 127.5 ps
     - 129.2 ps
   * - Port-register skew of clk_core at ss (closure aim 0.45 ns)
     - <= 0.5 ns
     - 0.187 ns
     - 0.250 ns
   * - clk_core insertion and global skew at ss (reported)
     - none
     - 3.77, 3.87 ns
     - 3.885, 3.663 ns
   * - Clock-network transition (``make check-clock-slew``)
     - <= 0.40 ns
     - 0 of 8,957 over
     - 0 of 8,085 pins over at ss, tt and ff
   * - Root and port-skew nets at double width and spacing (``make clock-route-report``)
     - 0 faults
     - 0 of 18 + 8
     - 0 of 18 + 8
   * - Longest single-width pin-access piece of a root net
     - listed
     - 0.95 um (clk_ain entry)
     - 0.73 um (clock_free, met2); clk_ain entry 0.10 um
   * - Static IR drop per rail, 5 mW per SRAM
     - <= 3%
     - 0.193%
     - 0.193%
   * - Idle standard-cell power (``make check-power``, aim 13%)
     - <= 15%
     - 13.4%
     - 14.3% (0.682 against 4.773 mW); the 13% aim is missed
   * - Flops behind clock gates (``make check-gating``)
     - >= 85%
     - 99.4%
     - 99.4% (6,048 of 6,083 flops, routed netlist)
   * - Spare cells (``make check-spares``)
     - plan, 0 faults
     - none
     - 566 of 566 in 13 islands, 0 faults; 490 pins reached at a new mcon, 1,419 at met1
   * - Synthesized size
     - <= 55,500 cells
     - 28,369
     - 28,369 logic cells (28,424 with ties)
   * - Die outline; pins against release 1.0 (``make handoff``)
     - unchanged
     - 354 of 354
     - 354 of 354 signal pins equal; 12 of 12 SDCs read alone
   * - Reset bench on RTL and both netlists; slave-read check
     - pass
     - pass
     - pass on ``rtl/``, the synthesized and the routed netlist; slave reads pass on both netlists
   * - Port function against release 1.0 (``make check-port-trace``)
     - 12 of 12 identical
     - 12 of 12
     - 12 of 12 identical
   * - DRC, LVS, routing, antennas
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Coverage, lines and branches
     - >= 90%
     - 98.7%, 97.9%
     - 98.7%, 97.9%
   * - Mutants, all and control logic
     - >= 85%, >= 70%
     - 27 of 30, 20 of 20
     - 90%, 100%
   * - Equivalence, crossings, gate-level simulation
     - pass
     - pass
     - pass (6, 6 and 24 items)
