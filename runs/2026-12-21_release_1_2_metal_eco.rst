Release 1.2: metal-only ECO of the root clock nets
==================================================

Release 1.1 met every target but one: the clock-route report found three
single-width pin-access pieces on the root clock nets over its 1.0 um
allowance. The report also judged spacing only by what the rule declares,
and the sign-off's routing check says of its own run that "nets with a
non-default rule were held to the LEF's spacing, not to that rule's". So
nothing measured the 0.6 um that the long-life grade asks between a root
net and its neighbours. The chip routes to the abstract of release 1.0, so
we made release 1.2 a metal-only ECO on the routed database of 1.1, with
cells, places, netlist, tree, pins and outline unchanged.

Spacing measured first
----------------------

``scripts/clock_route_report.py`` now also reads the GDS that the sign-off
reads. It finds each root net's metal on met3 and met4 from its wiring in
the DEF (every wire centre line and via point must lie in GDS metal, or the
report fails), and measures the distance from each of those shapes to every
other shape on the layer: wires of other nets, pins, SRAM metal, fill, and
the SRAMs' LEF obstructions. Each distance under the rule's 0.6 um is a
fault with its place and figure. ``make clock-route-fault`` now also moves a
fill shape to 0.40 um beside a root met4 wire and a signal wire to 0.45 um
beside a root met3 wire in a copy of the GDS, and the report flags both, as
it flags the root wire moved to met2.

Run on the release build of 1.1 before any change (commit 39bc4dd,
``runs/2026-12-21_release_1_1_clock_spacing.txt``)::

    met3: 553029 drawn and pin shapes and 360623 fill shapes read; 334 root-net shapes compared with 5 shapes of other nets, pins and macro metal, 0 fill shapes and 0 obstructions within the rule's spacing
    met4: 139639 drawn and pin shapes and 447176 fill shapes read; 261 root-net shapes compared with 0 shapes of other nets, pins and macro metal, 0 fill shapes and 0 obstructions within the rule's spacing
    FAIL clock_free12174: 1.02 um on met2
    FAIL clock_clk_ain_entry12183: 1.02 um on met2
    FAIL clock_small1_12260: 1.16 um on met1
    FAIL clock_free12174: met3 spacing 0.550 um to net port_skew_17297 at (1818.035, 1040.740), rule 0.60 um
    18 root clock nets, 4 faults

The router kept the rule's spacing along wires, and the flow's fill keeps
3 um from other metal, so no fill stood near a root net. The one shortfall
is at a line end: the free branch's wire ended 0.3 um past its sink via, on
the same met3 track as the end of a port-skew net, which carries the same
rule.

Fixes
-----

Each fault is mended by an edit in the DEF's own wiring syntax
(``flow/eco_clock_access.py``), chosen from the shapes around it in the
GDS. The pictures ``runs/eco_site_*.png`` show each site before and after.

.. list-table::
   :header-rows: 1

   * - Site
     - Net
     - Before
     - After
   * - free_sink, a sink of the ungated registers' branch at (1754.21,
       1007.59)
     - clock_free12174
     - via2 on the met3 track 1.19 um above the pin, met2 down to it
     - the root wire jogs down one track (0.68 um) on met3 and the via2
       moves with it; 0.51 um of met2
   * - ain_entry, the clk_ain synchronizers' buffer input at (1238.09,
       1143.25)
     - clock_clk_ain_entry12183
     - the same, 1.19 um of met2, because another clock wire
       (clock_small0_sync_12259) runs on the track over the pin
     - the via2 moves 0.24 um up on a jog of the root wire, as far as the
       rule's 0.6 um to that wire allows; 0.95 um of met2 in two pieces
       (0.78 and 0.17 um)
   * - cfg_gate, the configuration gate's output at (1811.25, 1074.91)
     - clock_small1_12260
     - 0.85 um of met2 and 1.84 um of met1 from a via 1.84 um west of the
       pin
     - the root wire jogs up one track, where the trunk wires on both
       sides stand 0.76 um off, runs on over the pin and drops by a via
       stack (via2 and via); 0.17 um of met2, no met1 wire
   * - free_port_skew, the free branch's sink via at (1818.61, 1040.74)
     - clock_free12174
     - wire end 0.3 um past the via, 0.550 um from port_skew_17297
     - the wire ends at the via's own pad (extension 0.165 um), 0.685 um
       away

The ECO is a stage after ``final`` (``make eco``). It refuses its start
unless the routed DEF's SHA-256 equals the one recorded for release 1.1
(``flow/release_1_1_def.sha256``), and ``make eco-start-fault`` shows it
refusing a copy with one coordinate changed. It takes out any fill within
the flow's 3 um of a new piece (none was that near), reads the edited DEF
into a database, and writes the DEF and, through the flow's stream, the
GDS. The sign-off, the checks and the hand-off views read that layout.

Before the release build, the kit's DRC deck (``sky130A_mr.drc``) was run
outside the flow on 16 um clips of the ECO's GDS and of 1.1's around each site: the
clips of the ECO show no rule broken that those of 1.1 don't (the clip
edges cut shapes, so both show the same edge faults). An XOR of the two
GDS files, also run outside the flow, differs only at the four sites, on met1, via,
met2, via2 and met3.

Results
-------

The release build of 1.2 is a fresh clone of commit bd61baa with an empty
``build/``: ``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``,
then ``signoff run signoff/asrc.toml --release``. The flow rebuilt release
1.1's routed DEF byte for byte (SHA-256 a9f3d16c...44e38a, as recorded),
and the ECO's DEF equals the one of the trial run in the working build.
Excerpts are in ``runs/2026-12-21_release_1_2_signoff.txt`` and the whole
clock-route report in ``runs/2026-12-21_release_1_2_clock_route_report.txt``.

The sign-off ended ``SIGNOFF PASS asrc: 30 passed``, with frozen among the
passes (13 of 13 items)::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The clock-route report on the ECO's layout::

    met3: 553033 drawn and pin shapes and 360623 fill shapes read; 335 root-net shapes compared with 4 shapes of other nets, pins and macro metal, 0 fill shapes and 0 obstructions within the rule's spacing
    met4: 139639 drawn and pin shapes and 447176 fill shapes read; 261 root-net shapes compared with 0 shapes of other nets, pins and macro metal, 0 fill shapes and 0 obstructions within the rule's spacing
    18 root clock nets, 0 faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Clock-route faults (width, spacing)
     - 3 and 1 (the spacing one measured only now)
     - 0 and 0
   * - Setup at ss_100C_1v60, hold at ff_n40C_1v95
     - +0.568, +0.135 ns
     - +0.568, +0.135 ns
   * - Scan shift setup
     - +4.565 ns
     - +4.565 ns
   * - Port skew of clk_core at ss
     - 0.186 ns
     - 0.186 ns
   * - Clock pins at tt (sign-off clocks check)
     - 127.12 ps
     - 127.26 ps, at u_clocks/cfg_phase, a sink of the free branch
   * - Clock-network pins over 0.40 ns, any corner
     - 0 of 8,957, slowest 0.357 ns
     - 0 of 8,957, slowest 0.357 ns
   * - Data transitions over 0.75 ns
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - 0.193%, 0.191%
     - 0.193%, 0.191%
   * - DRC, LVS, routing, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Idle standard-cell power on the layout's own parasitics
     - 13.4% (0.692 / 5.167 mW)
     - 13.4% (0.692 / 5.167 mW)
   * - Coverage, lines and branches; mutants
     - 98.7%, 97.9%; 27 of 30, 20 of 20
     - 98.7%, 97.9%; 27 of 30, 20 of 20
   * - Port trace against release 1.0
     - 12 of 12 identical
     - 12 of 12 identical
   * - Pins against release 1.0's table
     - 354 of 354
     - 354 of 354

Every project check passed (``make -k checks``, the clock-route report
and its faults, the ECO's start fault, the clock-network transitions, the
scan-enable timing), so ``make signoff`` exited 0 for the first time.
``make handoff`` rewrote the views from the ECO's layout and found 354 of
354 pins equal to release 1.0's table and the 12 SDC files readable alone.
The integration notes' pin and port tables were written again from these
views (``make handoff-timing``); port slacks moved by at most 1 ps.
``signoff run signoff/asrc.toml --release`` on the same build afterwards
ended ``SIGNOFF PASS asrc: 31 passed; not applicable: rebuilt, levels,
faults``, with frozen among the passes.

The ``[frozen]`` table lists under ``layers`` the layers that must stay
unchanged (li1, mcon, via3, met4, via4 and met5), because the sign-off's
frozen check fails on any change to a layer listed there; the ECO's own
layers (met1, via, met2, via2, met3) are the rest. A first try that listed
the changed layers failed with one change each on met1 and via and three
each on met2, via2 and met3.

Not done, and weaknesses
------------------------

* ain_entry still reaches its pin by 0.95 um of single-width met2, under
  the report's 1.0 um allowance but not by much. A via stack there needs
  the track over the pin, which clock_small0_sync_12259 takes; that wire
  can't move to the next track up or down in metal, because both lie
  within 0.6 um of root wires. For the next full build, the buffer should
  be placed with its input pin off that track, or the track kept free
  before the other clock net is routed.
* The eight port-skew nets behind the free branch (port_skew_*) carry the
  root rule but are not root nets in the report's sense, which follows the
  requirement (from the ports through the gate level). Their spacing to
  root nets is measured; their own is not.
* The sign-off's routing check still holds nets of a non-default rule to
  the LEF's spacing; the clock-route report is the only check of the rule's.
* The DRC of the clips and the XOR of the two GDS files were run outside
  the flow for this record; the sign-off's DRC and frozen checks are what is
  repeated at each build.
