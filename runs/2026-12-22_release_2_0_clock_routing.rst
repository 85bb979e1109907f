Release 2.0: root clock nets routed right in one pass
=====================================================

Release 2.0 builds the layout in one pass, so the metal ECO of release 1.2
at the root clock nets is gone and the routing stage itself has to put every
root net on met3 and met4 at the CLOCK_ROOT rule's width and spacing. We
started from the one-pass build of the 2.0 RTL with the flow of commit
0f77964 (no spares, no routing changes), copied it, and ran the
clock-route report on its final layout. All figures below come from that
copy and from our reruns of it from ``make route``. Global routing and the
stages before it were not run again.

Cause
-----

The report found 15 faults on the 18 root nets and 4 on the 10 port-skew
nets::

    FAIL clock_trunk11934: 3.06 um on met2
    FAIL clock_trunk11934: 1.02 um on met2
    FAIL clock_root11935: 1.70 um on met2
    FAIL clock_free11936: met3 spacing 0.556 um to net port_skew_18612 at (1779.395, 1032.920), rule 0.60 um
    FAIL _1265_: met3 spacing 0.520 um to supply or other unnamed metal at (1913.470, 1076.970), rule 0.60 um
    FAIL clock_free11936: met4 spacing 0.523 um to net net18795 at (1825.205, 1051.355), rule 0.60 um

The long met2 runs sit at cells that join two nets of the rule: a root
gate's CLK and GCLK, the trunk repeater's A and X, and a port-skew delay
cell's A and X. The input pin of such a cell is small (CLK of
``sdlclkp_4`` is 0.33 um tall), and the net that leaves the cell ran its
0.6 um met3 wire over it, so the input's own net came down from the next
free rule track, up to 1.9 um away. Routing the rule's nets first does not
settle this, because both nets of the cell are rule nets.

The spacing faults are at line ends and beside the grid's via stacks. The
router narrows a rule wire where it cannot keep the rule's 0.6 um (DRT-9920,
written as TAPER), and ``flow/clock_widen.tcl`` widened every such piece
afterwards. Its check was the router's own count, which holds a rule wire
only to the layer's 0.3 um, so the widened pieces passed it. One example is
``_1265_``, whose widened met3 end stood 0.52 um from the met3 pad of a
VPWR via stack under a met4 strap.

Fix
---

Three changes to the routing stage, none of which names a net or a place:

* ``flow/route_clock_root.tcl`` runs before detailed routing
  (``PRE_DETAIL_ROUTE_TCL``). It gives every pin of every root net (the
  nets that ``flow/grade/clock_rule.tcl`` lists) its own via stack from li1
  to met3, on a met2 track inside the pin and the met3 track nearest to
  it. Stacks of different root nets keep the rule's met3 pitch (1.2 um)
  apart in x or y. Input pins choose first because they are small. The
  router keeps the stacks and routes each net on from them, so the track
  over a root-net pin is taken by that net before any other net is routed.
* The same hook routes all 28 nets of the rule first, held to their guides
  and away from their neighbours. The router does this only with timing
  off for the whole call (``tools/`` has the option and its cost).
* ``flow/clock_widen.tcl`` first writes each narrow piece with a patch that
  reaches 0.3 um beyond the rule's width, so that any shape within the
  rule's 0.6 um shows up in the router's count as a 0.3 um violation. A
  piece that fails this stays at the router's width.

The port-skew nets get no stacks. With stacks on their pins as well
(attempt 3 below), their wires ended 0.55 um from one another at line ends.

The report now judges a root net's single-width wire as connected runs. A
run counts as a pin access only when it is 1.0 um or shorter as a whole,
where before each segment was judged on its own (release 1.3's 0.95 um at
the clk_ain entry was two segments of 0.78 and 0.17 um). It also lists each
root net's longest run beside release 1.3's run for the net of the same
role. We match nets by their driver's name with the number that the tools
append removed (``clock_free12174`` of 1.3 and ``clock_free11936`` of 2.0
are both driven by a ``clock_free`` buffer's X), or by the port. All 18 root
nets found their 1.3 partner. Release 1.3's runs were read from its release
layout (DEF SHA-256 bbffff5c...56d7) into
``runs/2026-12-22_release_1_3_pin_access.txt``. ``make clock-route-fault``
now also draws a root net's met2 run 1.1 um long in a copy of the DEF, and
the report flags it::

    4. drew clock_free11936's met2 run at (1829.190, 1046.010) 1.10 um long in a copy of the DEF
    FAIL clock_free11936: single-width piece of 1.10 um on met2 at (1829.190, 1046.560), over the 1.0 um of a pin access
    the report flagged every fault, as it must

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Faults, root and port-skew nets
     - What was left
   * - Baseline, stock order
     - 15 and 4
     - three met2 runs of 1.0 to 3.2 um, line ends, widened pieces
   * - 1. Rule nets first, timing off
     - 5 and 2
     - met2 runs of 1.19, 1.19 and 1.87 um; widened pieces beside grid via stacks
   * - 2. Rule nets first, timing on
     - 15 and 4
     - as the baseline
   * - Rule nets first, ordered from the ports (scratch route without SDC)
     - not measured on a GDS
     - met2 runs of 1.19 and 1.87 um remained
   * - 3. Stacks on every rule-net pin, timing off, checked widening
     - 0 and 8
     - port-skew line ends at 0.550 and 0.556 um
   * - 4. Stacks on root-net pins only, timing off, checked widening
     - 0 and 0
     - none
   * - 5. As 4, timing on
     - 2 and 2
     - trunk runs of 2.01 and 1.19 um, one 0.598 um spacing

Attempt 4 is the flow now. Running it twice from ``make route`` gave the
same report, line for line.

Results
-------

Report lines of attempt 4::

    met3: 551727 drawn and pin shapes and 334497 fill shapes read; 299 root-net shapes compared with 64 shapes of other nets, pins and macro metal, 0 fill shapes and 0 obstructions within the rule's spacing
    18 root clock nets, 0 faults
    10 other nets of rule CLOCK_ROOT, 0 faults
    clock_clk_ain_entry11945                 clock_small0 X                                   0.17 met2         1243.15, 1163.06           0.95 clock_clk_ain_entry12183     u_clocks/u_ain_gate/u_cell
    clock_trunk11934                         clock_repeater X                                 0.17 met2         1911.07, 1124.97           0.85 clock_trunk12172             u_clocks/u_reference_gate/u_cell

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Attempt 4
   * - Clock-route faults, root and port-skew nets
     - 15 and 4
     - 0 and 0
   * - Longest single-width run of any root net (1.3: 0.95 um)
     - 3.23 um (clock_trunk11934)
     - 0.63 um (clock_free11936, 1.3's partner 0.51)
   * - Rule wire written as TAPER by the router
     - 49 um
     - 21 um
   * - Narrow pieces widened after the repair, left narrow
     - 19, 0
     - 2, 9 (for the rule's spacing)
   * - Detailed-route violations, antenna violations
     - 0, 0
     - 0, 0
   * - Route stage, setup at ss and hold at ff (``make stage-timing``)
     - +0.1805, +0.1511 ns
     - +0.1805, +0.1404 ns
   * - Routed repair's own figures, setup and hold
     - +0.33, +0.11 ns
     - +0.32, +0.10 ns
   * - Detailed route, wall time
     - 16 s
     - 15 s

Hold at the route stage is 10.7 ps lower on one endpoint, the scan input of
``u_control/u_ratio/integrator[39]``. On this run the routed repair turned
the hold cell ``hold19095`` from a ``dlygate4sd3_1`` into a ``clkbuf_1``.
That path belongs to scan shift, which the repair does not time because it
holds ``scan_en`` at 0. Every other endpoint's hold and the setup are the
same as in the baseline. Attempt 5 (timing on) read 0.14 ns too, so the
loss does not come from switching timing off.

Not checked
-----------

No sign-off ran on this layout. Nor did the clock-network transitions, the
port skew, the power checks or the kit's DRC. The spacing of the rule is
judged by the clock-route report alone. The placement was the baseline's,
without the spare-cell islands. The stacks depend only on the pins, tracks
and rule, but we have not run them on a placement with islands. Stacks are
placed on pins of different root nets only, so a stack can still crowd a
port-skew net or a signal net. The router then routes round it, and the
report is what catches it. The route-stage hold above is still to be won
back.

Pin access on the integrated placement
--------------------------------------

On the placement with the spare islands and the 120 um tree clusters, the
same flow left one root-net fault, although the hook placed stacks on all
58 root-net pins::

    FAIL clock_small0_17968: single-width piece of 1.19 um on met2 at (480.010, 1184.135), over the 1.0 um of a pin access

The sink, the A pin of ``clock_small0_17967``, lies under a VSS strap on
met4 (x 478.52 to 480.12 um), and the strap's via stack at the rail puts a
met3 pad at y 1185.755 to 1186.085 um. The hook chose the met3 track at
1184.90 um, right over the pin. A rule wire there stands 0.555 um from
that pad, and met4 above is the strap, so the stack had no way out at the
rule's width. The router dropped it, reached the pin at 1184.73 um and ran
met2 down to the track at 1183.54 um. A scratch route from the global-route
database reproduced this line for line.

The hook now collects the met3 shapes of the supply nets and takes a stack
place only where the rule wire's first pitch on at least one side clears
them by the rule's spacing. It may go up to one met3 pitch from the pin for
that. Here it took the track at 1184.22 um (0.46 um of met2 in the stack),
and the router kept it. The hook logs how many places it passed over (29).

.. list-table::
   :header-rows: 1

   * - Figure (integrated placement, ``make route`` and ``make final``)
     - Before
     - After
   * - Clock-route faults, root nets
     - 1
     - 0
   * - Clock-route faults, port-skew nets
     - 0
     - 4 (one place, below)
   * - Longest single-width run of ``clock_small0_17968``
     - 1.19 um
     - 0.46 um
   * - Rule wire written as TAPER; pieces widened, left narrow
     - 22 um; 9, 3
     - 21 um; 10, 0
   * - Detailed-route violations, antenna violations
     - 0, 0
     - 0, 0
   * - Routed repair's own figures, setup and hold
     - +0.31, +0.08 ns
     - +0.32, +0.08 ns
   * - ``make stage-timing`` on the route stage, setup at ss and hold at ff
     - +0.16, +0.13 ns
     - -0.89, +0.14 ns

``make clock-route-fault`` flagged all its drawn faults on the new layout.

The new port-skew fault is one place::

    FAIL port_skew_24839: met3 spacing 0.407 um to net net3759 at (1816.515, 1055.352), rule 0.60 um

It is a via landing of ``port_skew_24839`` at (1815.85, 1055.02) um,
corner to corner with the end of a met3 wire of ``net3759``. The router's
check does not count corner spacing. We tightened the check in
``flow/clock_widen.tcl`` (a patch the full rule spacing wide, and a patch
on one-point paths too) and ran the route again. The fault stayed, so the
router itself drew it, and the widening then left 5 pieces narrow instead
of 0. That change was not kept.

The stage-timing setup of -0.89 ns is on scan-enable pins (``SCE`` of
``u_control/u_stream/first_frame[*]`` and of the input FIFO) with
``scan_en`` free at the functional period, estimated from placement. The
routed repair holds ``scan_en`` at 0 and did not touch these paths, and on
this run it left ``rebuffer23158/X`` at a 0.65 ns edge. Sign-off times
that tree in shift mode only. We did not trace which repair move made the
difference from the earlier run.

The root nets still run as a staircase. ``clock_small0_17968`` has 32
single-cut via3 over its 426 um of met3 and 239 um of met4. The supply
straps on met4 alternate VSS and VDD, and each puts a met3 pad at its own
rail, 2.72 um apart. The gap between the pads is 2.39 um, and a rule wire
needs 1.8 um of it, so its centre must lie within 0.295 um of the row's
middle line. The met3 tracks sit 0.34 um off it, so no track passes both
kinds of strap, and the wire changes track at each strap by a hop on met4.
The vias add about 110 ohm to about 50 ohm of metal, which is a few
picoseconds on this net's load, and its average current is a few
microamperes. We left it as it is, since a mend needs off-track routing or
a change of the grid's pads.

Not checked on this placement: sign-off, clock-network transitions, port
skew and the kit's DRC. The other integrated placement (without the tree
change) was not run again, because its build was no longer at hand. The
runs here used NUM_CORES=4, and the confirming run at the committed
setting was not made.
