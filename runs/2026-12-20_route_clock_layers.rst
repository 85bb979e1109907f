route-1: first routed database, root clock nets off their layers
================================================================

Global routing after cts-4 left overflow only against the adjusted capacity,
with free tracks on every crowded edge, and timing nearly met::

    [INFO GRT-9010] 547 gcell edges exceed the adjusted capacity by 1235 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1780.2, 1752.6) (1807.8, 1780.2) um: 126% of what detailed routing can fill
    timing_slow.txt: wns max -0.08, tns max -1.07
    timing_fast.txt: worst slack min 0.11

Detailed routing took 27 s and ended with no violation, and antenna repair
left none. The clock route report on the routed DEF then failed on 23 wires
of the root clock nets::

    FAIL clk_core: 12.98 um on met2
    FAIL net20245: 67.64 um on met1
    FAIL net18984: 29.44 um on met1
    14 root clock nets, 23 faults

Repair after the tree had put repeaters on the trunk and on the forwarded
clock. The nets behind them were signal nets to the routers, so the clock
layer range did not hold them, although they carried the wide rule. The
``clk_core`` port net ran 13 um on met2 from the met4 pin down to the entry
buffer, which stood only 14 um below the edge.

The report (``scripts/clock_route_report.py``) walks from each clock port
through its repeaters to the root gates and takes each gate's output net up
to the first tree buffer, then reads layers and widths from the DEF, the
widths from the net's non-default rule unless a wire is tapered.
``make clock-route-fault`` tests the report itself: it moves the first met3 or met4
wire of the longest root net to met2 in a copy of the final DEF and requires
the report to flag it. On the route-4 DEF it printed::

    moved one wire of net12887 to met2
    FAIL net12887: 60.27 um on met2
    the report flagged the moved wire, as it must

The grade script now marks every root net as a clock net, and the entry
buffer stands 40 um below the edge so that the port net comes down on met4.
Short single-width wires at pins (1 um at most), which the router needs to
reach cells whose pins lie on li1, are listed by the report but not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - Setup WNS / TNS at global route, slow (ns)
     - -0.08 / -1.07
   * - Hold WNS at global route, fast (ns)
     - +0.11
   * - Overflow against adjusted capacity (tracks)
     - 1,235 on 547 edges, all with free tracks
   * - Router violations
     - 0
   * - Root clock wires off met3/met4 or under double width
     - 23
