Release 2.3, second layout: root clock spacing against supply metal and spare islands in their guides
=====================================================================================================

The first release build of 2.3 (8518b18) ended ``SIGNOFF PASS``, but two
project checks of the same command failed: the clock-route report found 4
spacing faults of the root rule on ``clock_free18365``, and the spare check
found island lane4 433.4 um from its logic against the plan's 400 um. The
RTL of 2.3 stays as it is. The flow changes in six commits and the layout
is built again from ``rtl/``. The verdict of the new release build is in
`Release build`_.

Clock spacing against supply metal
----------------------------------

The router keeps the root rule's 0.6 um along a wire but not at a line
end or a corner, and ``flow/clock_clearance.tcl`` only moved the signal
nets that came too near. Supply and macro metal cannot move, so a fault
against them stayed. On 2.3 the ungated net jogged into the pin of the
always-on port-skew chain's first delay cell, under a met4 strap, 0.441 um
from the VDD via pad at the rail::

    FAIL clock_free18365: met3 spacing 0.441 um to supply or other unnamed metal at (1777.530, 1031.084), rule 0.60 um

The step now also collects the supply and macro shapes on met3 and met4
(118,101 of them). A rule net within the rule's spacing of one is routed
again itself, around an obstruction that grows the fixed shape by the
rule's spacing less the layer's plus half the width difference, within
3 um of the net's shape. The width term matters. With a growth of 0.3 um
only, the net came back 0.6 um from the pad but through a 1.36 um
single-width jog that ``flow/clock_widen.tcl`` could not widen, because a
widened jog would stand 0.52 um from the pad.

Run on 2.3's own routed database (rel23-4, the route stage again on
rel23-3's placement), the step found the three shapes, routed the net
again in one round, and the report then found no spacing fault but one
single-width piece of 1.89 um on met1 and met2 into the same pin. On the
new layouts the step moved ``clock_clk_ain_entry`` off a VSS strap on met4
(lay40-1) and found nothing to move on lay40-3, the layout of the release
build.

Spare islands
-------------

``flow/spares.tcl`` placed each island at the nearest free box to its
logic's centre in a trial placement, and every floorplan guide counted as
blocked. The logic of lanes 0 and 4 and of the interpolator fills a guide
between two SRAMs, so their nearest free boxes stood 340 to 427 um away.
The final placement moved lane 4's logic another 63 um east. A guide that
holds cells of an island's own logic is now open to that island, which
then stands on its logic's trial centre.

A first release build with that rule (a fresh clone of f34da78, the
layout of lay40-3) failed the sign-off's placement check::

    fail legal: check_placement: region placement (427): hold24308, hold24309 and 425 more

The 427 cells were the spare cells of the lane, interpolator and output
islands, and two hold cells of the output island, all inside a guide of
which they are no members. The build was stopped there and is withdrawn.
The island's box is now cut out of each guide that it overlaps. The
database keeps a region's boxes, so the guide is made again from the
remaining pieces with the same members. The output island stays outside
its guide (`Clock edges and idle power on the new placement`_). On lay40-5
the placement check passes, and the largest distances are 83.3 um (lane
0, plan 400) and 61.1 um (lane 1, plan 150).

Clock edges and idle power on the new placement
-----------------------------------------------

With the lanes placed around their islands, the array tree changed.
lay40-1 had 5 clock-network pins at 0.410 ns at ss, over the grade's
0.40 ns, behind a level-12 clkinv_8 that drove four leaves across 870 um
(0.341 ns on global-route parasitics). The global-route repair now gives
every tree cell whose output net has an edge over 0.30 ns there the _16
cell of its kind, ahead of the port-skew balance. lay40-2 strengthened 6
cells of the array tree and had no pin over 0.40 ns.

The idle power stayed where it was (0.730 to 0.752 mW against 0.732 on
rel23-3), but the full-load power fell on the first layouts, mostly in the
gated trees (1,237 against 1,301 uW on lay40-3), so the ratio rose from
14.8% to between 14.9% and 15.5%. The idle figure moves by about 20 uW
from one placement to the next, in the idle-running trees of the output,
control and multiplier gates and in the low count's logic. Three changes
were tried against it:

- The combinational takers of the low count keep their synthesized size
  (kept, lay40-3). Repair had made the lowest bit's inverter an inv_4. The
  idle power fell by 2 uW, to 0.730 of 4.866 mW, 15.0%, still over.
- A denser frame timer box, its cells filling 0.7 and 0.6 of it in place
  of 0.5. At 0.7 the legalization at global routing failed (752 sites
  short), and 0.6 gave 15.5%, with 33 uW more combinational power in idle.
  Not kept.
- The output island outside the output guide, since the output stage
  sends the beats of idle frames (lay40-4, and kept in lay40-5). The
  output gate's tree drew 29.6 uW in idle on lay40-5 against 33.7 on
  lay40-3, but the whole idle figure did not follow: 14.9% on lay40-4,
  15.2% on lay40-5 (0.752 of 4.953 mW). lay40-4 also failed setup at ss by
  0.745 ns, on a path from the timer's ``frame_start`` to the sequencer
  through three dlygate4sd3 hold cells that the global-route repair had
  put on a shared stretch.

So idle power is the one project check that the new layout misses.

Root clock pins in unflipped rows
---------------------------------

The global-route repair moves each root clock sink out of an unflipped
row, where its clock pin lies between the rule's met3 tracks. The
legalizer put some back where the row had no room, 33 sinks on lay40-4,
and there the router reached pins of the ungated net by single-width runs
that the clock-route report counts (1.36 to 2.21 um on lay40-2, 1.43 um to
a port-skew delay cell on lay40-4). After the legalization each such sink
outside any group now takes the nearest free gap of a flipped row, one row
up or down and within 20 um. On lay40-5 13 sinks moved, 5 clk_ain
synchronizer stages found no gap, and the report found no fault.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold
     - Clock pins over 0.40 ns
     - Clock-route faults
     - Spares
     - Placement check
     - Idle
   * - rel23-3
     - first release build's layout (8518b18)
     - +0.439, +0.118 ns
     - 0
     - 4 (spacing)
     - 1 fault
     - legal
     - 14.8%
   * - rel23-4
     - clearance against fixed metal, route stage only
     - not run
     - not run
     - 1 (1.89 um pin access)
     - not run
     - not run
     - not run
   * - lay40-1
     - and islands in their guides
     - +0.407, +0.124 ns
     - 5 (0.410 ns)
     - 0
     - pass
     - not run
     - 15.1%
   * - lay40-2
     - and strong tree cells
     - +0.250, +0.123 ns
     - 0
     - 3 (pin access, 1.36 to 2.21 um)
     - pass
     - not run
     - 15.1%
   * - lay40-3
     - and fixed takers of the low count (f34da78)
     - +0.244, +0.129 ns
     - 0
     - 0
     - pass
     - 427 cells out of region
     - 15.0%
   * - lay40-4
     - and the output island outside its guide
     - -0.745, +0.137 ns
     - 0
     - 1 (1.43 um pin access)
     - pass
     - not run
     - 14.9%
   * - lay40-5
     - and guides cut round the islands, root sinks into free gaps (40c5f33)
     - +0.236, +0.125 ns
     - 0
     - 0
     - pass
     - legal
     - 15.2%

Setup and hold are the sign-off's slack check (``--only
clocks,slack,electrical,power``, with ``placement`` on lay40-5), the clock
pins ``make check-clock-slew`` on its parasitics, and idle ``make
check-power``. The placement check of lay40-3 is that of the withdrawn
build of f34da78. The timer-box runs are not in the table.

Release build
-------------

A fresh clone of commit 40c5f33 with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``. The routed DEF is
lay40-5's byte for byte. The sign-off ended::

    SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, record

The project checks of the same command exited 2 on ``make check-power``
alone::

    idle standard-cell power 15.2% of full load (limit 15%)
    FAIL: idle standard-cell power is 15.2% of full load

so 2.3 is not signed off, and the miss stands in ``signoff/pending``.
``make clock-route-report`` found 0 faults on the 18 root and 8 port-skew
nets, ``make check-spares`` 0 faults, and every other project check
passed. ``make handoff`` exited 0. Excerpts are in
``runs/2026-12-24_release_2_3_layout_signoff.txt``.

.. list-table:: Release builds of 2.3, first (8518b18) and second (40c5f33)
   :header-rows: 1

   * - Figure
     - 8518b18
     - 40c5f33
   * - Setup at ss, hold at ff, scan shift setup at ss
     - +0.439, +0.118, +4.765 ns
     - +0.236, +0.125, +4.615 ns
   * - Worst clock pin at tt, port skew of clk_core at ss
     - 127.7 ps, 0.238 ns
     - 109.4 ps, 0.257 ns
   * - Clock-network pins over 0.40 ns, slowest at ss
     - 0 of 8,585, 0.370 ns
     - 0 of 8,465, 0.368 ns
   * - Clock-route faults, spare faults, placement check
     - 4, 1, legal
     - 0, 0, legal
   * - Idle standard-cell power
     - 14.8% (0.732 of 4.949 mW)
     - 15.2% (0.752 of 4.953 mW)
   * - Placed cells, wire length
     - 45,743, 3.33 m
     - 44,912, 3.33 m
   * - Mutants (all benches, own bench), coverage
     - 90.0%, 86.7%; 98.7%, 98.0%
     - 86.7%, 83.3%; 98.7%, 98.0%

The mutant check listed survivor 21 (bit 8 of the interpolator's phase
sum) again, which the first build classed as equivalent and which ``make
check-mutant-proof`` proves equal to the design. The fix bench passed 23 of
23 runs on the RTL and 20 of 20 on each netlist, the cases of 2.2's fixes
failed on 2.1's RTL and those of R32 on 2.2's, the port trace found 1 run
identical and 11 explained, and the loop check passed as on the first
build.

What is open
------------

- ``make check-power``: idle standard-cell power 15.2% of full load
  against the limit of 15%, after the three attempts above. It stands in
  ``signoff/pending``.
- 5 root clock sinks, clk_ain synchronizer stages beside the root gates,
  stay in unflipped rows for want of a free gap. The router reached them
  at rule width on lay40-5, but nothing holds it to that.
- The clearance step can route a rule net again with a narrow pin access
  over 1.0 um (rel23-4), which the clock-route report then lists.
