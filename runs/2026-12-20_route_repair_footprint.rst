route-5: repair at global routing without the footprint rule
============================================================

The sign-off of route-4 found 73 pins over the 0.75 ns transition limit at
the slow corner. The worst was an ``inv_1`` that timing repair had put
1,100 um away from its loads::

    fail slew/func/ss_100C_1v60: 73 pins over; worst rebuffer11147/A 2.848 ns (at most 0.75)
    rebuffer4404 sky130_fd_sc_hd__inv_1 at (1121.9, 1188.6), loads at (2244.8, 1487.8)

The flow's repair at global routing had seen these nets and left them,
because the platform asks it to keep each cell's footprint. In a trial on the
route-4 database, ``repair_design`` without that rule cut the violations on
global-route parasitics from 708 to 509, most of the rest being clock pins and
SRAM outputs. ``flow/global_route_repair.tcl`` now repairs slew, capacitance,
setup and hold there in place of the flow's own step, then legalizes, routes
the changed nets again and repairs antennas.

Detailed routing ended clean again (0 violations, 0 antenna nets), and the
quick sign-off loop (``--only slack,electrical,clocks``) on the new GDS gave:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-4
     - route-5
   * - Pins over 0.75 ns, ss_100C_1v60
     - 73, worst 2.848 ns
     - 36, worst 1.820 ns
   * - Pins over 0.75 ns, ff_n40C_1v95
     - 4
     - 0
   * - Pins over their capacitance limit, ss_100C_1v60
     - 203
     - 199
   * - Setup slack, func, ss_100C_1v60
     - +0.402 ns
     - +0.204 ns
   * - Hold slack, func, ff_n40C_1v95
     - +0.124 ns
     - +0.117 ns
   * - Port skew, ss / ff
     - 1.545 / 0.506 ns
     - 1.512 / within 0.5 ns
   * - Clock pins over 150 ps, tt_025C_1v80
     - 839
     - 812

The worst transitions are now the coefficient banks' data inputs
(``din0[31]`` at 1.82 ns), driven by hold cells on long nets from the
configuration unit, and the capacitance misses are the banks' outputs. Both
need the interpolator and the write path placed in the slot between the two
banks, which is work for the placement stage. DRC, LVS and the other layout
checks were not run again on route-5.
