Fulda-ASRC release history
==========================

Every release of ``asrc`` has the outline of the RTL freeze (3,289.92 x
2,200.48 um) and the 354 signal pins of release 1.0, so a chip routed to
1.0's abstract takes any of them. Releases 1.0 and 1.1 were full builds
from ``rtl/``. Release 1.2 was a metal-only ECO on the routed layout of
1.1, and 1.3 a functional ECO on that of 1.2, because the chip had already
been routed to it. Release 2.0 builds the
function of 1.3 again in one pass, with spare cells, for the chip's next
base-layer tape-out, and 2.1 is a metal-only change of 2.0 that fixes four
faults of that function with 2.0's spare cells. Release 2.2 is a new
base-layer build from ``rtl/`` with 2.1's fixes, R18's and seven more, and
2.3 another, with one more fix in the ratio loop (R32).

.. list-table::
   :header-rows: 1

   * - Release
     - Built from commit
     - Kind of build
     - Whole sign-off of the release build
   * - 1.0
     - 4bc1f8a (route-36)
     - full build from ``rtl/``
     - ``SIGNOFF PASS asrc: 29 passed``, three project rows open
   * - 1.1
     - 216fea5 (route-41)
     - full build, RTL changed for idle power
     - ``SIGNOFF PASS asrc: 29 passed``, clock-route faults open
   * - 1.2
     - bd61baa
     - metal-only ECO of 1.1
     - ``SIGNOFF PASS asrc: 30 passed``, signed off
   * - 1.3
     - b4d8e26
     - functional ECO of 1.2, reset patch
     - ``SIGNOFF PASS asrc_reset_eco: 31 passed``, signed off
   * - 2.0
     - ee908ae
     - one-pass build from ``rtl/`` with spare cells
     - ``SIGNOFF PASS asrc: 29 passed``, signed off
   * - 2.1
     - b2f7952
     - metal-only ECO of 2.0 with its spare cells, four fixes
     - ``SIGNOFF OPEN asrc_fix_eco: 30 passed; open: frozen``; R18 a
       listed miss, the frozen check's li1 item a tool row
   * - 2.2
     - a9b2318 (lay3)
     - base-layer build from ``rtl/``, fixes of 2.1 and R18, R25 to R31
     - ``SIGNOFF PASS asrc: 30 passed``, signed off
   * - 2.3
     - 40c5f33 (lay40-5)
     - base-layer build from ``rtl/``, fix of R32, laid out twice
     - ``SIGNOFF PASS asrc: 30 passed``; idle power check open (15.2%),
       not signed off

Each release is rebuilt the same way, from a fresh clone checked out at its
commit, with an empty ``build/``::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The first command builds the layout and runs the whole sign-off and the
project's checks, and the second writes and checks the hand-off views. The
layout repeats exactly at the flow's fixed thread count. Every release
build so far gave the routed DEF of the run that it was made from, byte for
byte, and 2.2's layout of rel22-3 came out the same on another machine. The sign-off's lock check compares the checkout with the current
lock. Up to release 2.1 the lock held release 1.3's RTL, so the lock check
of every older commit fails on the files that differ. From release 2.2 it
holds the benches, the SRAM model and the sign-off limits, and no file of
``rtl/`` or the reference model package. The failure on 1.3's commit is
given under `Release 1.3`_. The older commits were not run against the
current lock.

Release 1.0
-----------

Release 1.0 is the block as first built and released. The RTL was frozen
at commit c89c085, and the flow went through route-1 to route-36 before
the release build. Most of that work was closure of the long-life grade:
the clock entry and tree latency, port skew against the 0.5 ns limit,
clock-pin slew, and the reset inputs, which every repair had cut into about
100 single-fanout buffers until each got one ``buf_16`` and fixed
repeaters. The run records *Route-22 to route-24: port skew, clock-pin slew
and the always-on set* and *Route-33 to route-36: clock-network edges and
the root clock wires* give the last rounds. The pins were placed by the
placer within each edge, and 1.0's abstract became the table that every
later release keeps (``flow/pins_release_1_0.tsv``).

The release build of commit 4bc1f8a reproduced route-36's routed DEF. Its
whole sign-off passed, and ``signoff run signoff/asrc.toml --release`` on
the same build ended ``SIGNOFF PASS asrc: 30 passed``. Three items stayed
open as rows of ``signoff/pending``, which the release bars do not judge:

* Idle standard-cell power was 17.5% of full load (0.949 against
  5.420 mW) against 15%.
* The clock-route report found 2 single-width met2 pieces of 1.02 um at the
  root gates' pins, against its 1.0 um allowance.
* Clock-network transitions are held to the grade's 0.40 ns by the
  project's ``make check-clock-slew``, because the sign-off's electrical
  check does not apply the clock limit. This ``tool:`` row stayed open up to
  release 1.3.

The figures of the release build are in *Route-33 to route-36:
clock-network edges and the root clock wires*, The release build.

Release 1.1
-----------

Release 1.1 brings idle power under the limit. In 1.0 the control and
output root gates opened in every idle frame, because the frame sequence
and the slot walk ran, and the always-on registers and the frame timer's
low count drove a large fan-out. We added four local clock gates
(presentation and position behind the control gate, beat and output time
behind the output gate) and an isolation unit that hands the core time to
its takers only while they may load it. The change was reviewed before the
RTL was written (*Fulda-ASRC design review*, Review of the idle change).
The layout took the root gates 50 um apart in rows of the flipped
orientation, and the always-on flops as one segment at the head of scan
chain 4. From 1.1 on, the flow places every pin from 1.0's table, and
``make handoff-check`` compares each abstract with it.

The release is built from route-41. Route-38 had fewer clock-route faults
but five clock-network pins over 0.40 ns at ss, so route-41 was taken
(*Route-37 to route-41: idle power under 15% for release 1.1*, Which layout
the release takes). Its whole sign-off passed, and every project check
passed. ``make signoff`` exited non-zero on the clock-route report alone.

.. list-table:: Release 1.0 (release build of 4bc1f8a) and 1.1 (release build of 216fea5)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Idle standard-cell power, of full load
     - 17.5% (0.949 / 5.420 mW)
     - 13.4% (0.692 / 5.167 mW)
   * - Local clock gates
     - 6
     - 10
   * - Setup at ss, hold at ff
     - +0.350, +0.137 ns
     - +0.568, +0.135 ns
   * - Scan shift setup
     - +4.370 ns
     - +4.565 ns
   * - Port skew at ss, clock pins at tt
     - 0.222 ns, 100.8 ps
     - 0.186 ns, 127.1 ps
   * - Slowest clock-network pin at ss
     - 0.370 ns
     - 0.357 ns
   * - Clock-route faults
     - 2
     - 3
   * - Synthesized cells, buffers and ties aside
     - 28,162
     - 28,379
   * - Coverage, lines and branches
     - 98.4%, 96.3%
     - 98.7%, 97.9%
   * - Tests
     - twelve bench runs
     - the same, an idle bench of seven runs, a port-trace comparison with 1.0

Release 1.2
-----------

Release 1.2 closes the clock-route report. The report now also measures, on
the GDS that the sign-off reads, the spacing from every met3 and met4 shape
of a root clock net to every other shape on its layer. The sign-off's
routing check holds nets of a non-default rule to the LEF's spacing, so
nothing had measured the grade's 0.6 um before. On 1.1 the report found
the three pin-access pieces and one spacing shortfall (a root wire's end
0.550 um from a port-skew wire's end). The chip was already routed to the
abstract, so we mended the four sites by a metal-only ECO on 1.1's routed
database, which the ECO refused to start from unless its DEF had the
recorded hash.

The release build rebuilt 1.1's routed DEF byte for byte and applied the
ECO. Its sign-off passed with the frozen check (0 cells added, removed,
resized or moved, 3 nets rerouted), and every project check passed. The
details are in *Release 1.2: metal-only ECO of the root clock nets*,
Results.

.. list-table:: Release 1.1 (release build of 216fea5) and 1.2 (release build of bd61baa)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Clock-route faults, width and spacing
     - 3 and 1
     - 0 and 0
   * - Longest single-width piece at a root net's pin
     - 1.16 um of met1
     - 0.78 um of met2
   * - Clock pins at tt
     - 127.1 ps
     - 127.3 ps
   * - Cells, places, netlist, tree, pins
     - 
     - unchanged
   * - Setup, hold, port skew, idle power, IR drop
     - +0.568 ns, +0.135 ns, 0.186 ns, 13.4%, 0.193%
     - the same

Release 1.3
-----------

Release 1.3 makes the resets meet the requirement that no port accepts a
transfer while the logic behind it is in reset. The reset section of
*Fulda-ASRC interface* was written first, for every port and handshake
step, and a reset bench written from it failed 24 of 56 cases of
``core_axi`` and 19 of 50 of ``core_registers`` on 1.2's RTL. In 1.2 the
AXI slave saw ``rst_core_n`` only through its two-stage synchronizer, so
handshakes still completed in the first two clk_core cycles after the fall,
and the lock count behind ``STATUS.locked`` was cleared asynchronously while
the slave could read it. The patch ``eco/reset.patch`` clears the slave's
ready flops as the core reset falls and resets the lock count
synchronously. ``rtl/`` stayed 1.2's, so that make could rebuild 1.2's
layout, and a scripted ECO put the patch into it with seven cells in filler
(6 ``and2_1`` and 1 ``conb_1``), no start cell moved and 17 nets rerouted.
The lock-count flops kept their asynchronous-reset cells, with ``RESET_B``
tied high by the ``conb_1`` and a synchronous clear in front of D.

The release build rebuilt 1.1's routed DEF and 1.2's ECO to their recorded
hashes and applied the reset ECO. Its sign-off with the ECO's own
configuration ended ``SIGNOFF PASS asrc_reset_eco: 31 passed``, with the
frozen check against 1.2 and the equivalence with the patched RTL, and
every project check passed. The failures found on 1.2, their causes, the
placements tried and the figures are in *Release 1.3: functional ECO of
release 1.2 at the resets*, Release build.

.. list-table:: Release 1.2 (release build of bd61baa) and 1.3 (release build of b4d8e26)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - AXI ready signals after the fall of ``rst_core_n``
     - could rise for two clk_core cycles
     - low from the fall
   * - Reset bench, ``core_axi`` and ``core_registers``
     - 24 of 56 and 19 of 50 cases fail
     - pass
   * - Setup at ss, hold at ff, shift
     - +0.568, +0.135, +4.565 ns
     - +0.565, +0.135, +4.565 ns
   * - Port skew, clock pins at tt
     - 0.186 ns, 127.3 ps
     - 0.187 ns, 127.5 ps
   * - Clock-route report
     - 18 root nets, 0 faults
     - 18 root and 8 port-skew nets, 0 faults
   * - Liberty arcs moved by 10 ps or more (``make handoff-compare``)
     - 
     - 4 of 1,397 at ss (``cfg_rdata``, at most +0.015 ns), 0 at tt, 2 at ff
       (the ``clk_core`` period, +0.014 ns)

The last row was measured after the release, by ``make handoff-compare``
on the hand-off views of both release builds.

To rebuild 1.3, check out b4d8e26 in a fresh clone and run the two commands
above. Release 1.3 was signed off while the locked RTL was 1.2's. The lock
now holds 1.3's RTL, so the lock check of 1.3's configuration fails on the
four files that the patch changes: ``asrc.sv``, ``asrc_axi_slave.sv``,
``asrc_config.sv`` and ``asrc_stream_control.sv``.

Release 2.0
-----------

Release 2.0 builds the function of release 1.3 in one pass from ``rtl/``.
The chip's next tape-out is a base-layer one, and it needs two things that
1.3 cannot give. A block owner hands over a flow that makes the released
layout directly, whereas 1.3 takes three passes (1.1's flow, the metal ECO
of 1.2, the reset ECO of 1.3). And the layout needs spare cells, because
1.3 has none, so a functional change after tape-out would again touch the
base layers.

The reset patch is folded into ``rtl/`` (commit 9415658), which now equals
the lock. The same commit moved CI and the sign-off configuration to
``rtl/`` with no patch step, and the three faults of the patch became faults
of ``rtl/``. There is no ECO stage. The routing stage itself puts every
root clock net on met3 and met4 at double width and spacing, where 1.2
needed a metal ECO, and keeps the met3 track over every root-net sink pin
free for its root net. With the patch in ``rtl/``, synthesis maps the lock
count without the tied ``RESET_B`` of 1.3 (five dfxtp_1 with the clear in front of D, and no tie cell). Spare-cell islands are placed by the flow from the plan in
*Fulda-ASRC specification*, Spare cells. Every base layer is new. The
outline, the pins and the ports are those of release 1.0, and the function
at the ports is that of 1.3.

.. list-table:: Release 1.3 (release build of b4d8e26) and 2.0 (release build of ee908ae)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Setup at ss, hold at ff, shift
     - +0.565, +0.135, +4.565 ns
     - +0.658, +0.127, +5.101 ns
   * - Port skew at ss, clock pins at tt
     - 0.187 ns, 127.5 ps
     - 0.250 ns, 129.2 ps
   * - Clock insertion and global skew at ss
     - 3.77 ns, 3.87 ns
     - 3.885 ns, 3.663 ns
   * - Slowest clock-network pin at ss
     - 0.357 ns
     - 0 of 8,085 pins over 0.40 ns at ss, tt and ff (the check of 2.0 prints no slowest pin)
   * - Clock-route report
     - 18 root and 8 port-skew nets, 0 faults
     - 18 root and 8 port-skew nets, 0 faults
   * - Longest single-width pin-access piece of a root net
     - 0.95 um of met2 (clk_ain entry)
     - 0.73 um of met2 (``clock_free`` at a port-skew delay cell); the clk_ain entry 0.10 um
   * - Idle standard-cell power, of full load
     - 13.4% (0.692 / 5.167 mW)
     - 14.3% (0.682 / 4.773 mW), over the 13% aim
   * - Flops behind clock gates
     - 99.4%
     - 99.4% (6,048 of 6,083)
   * - Static IR drop, VDD and VSS
     - 0.193%, 0.191%
     - 0.193%, 0.190%
   * - Synthesized cells, buffers and ties aside
     - 28,369
     - 28,369
   * - Spare cells
     - none
     - 566 in 13 islands, 73 tie cells
   * - Pins against release 1.0's table
     - 354 of 354
     - 354 of 354
   * - Liberty arcs moved against 1.3 by 10 ps or more
     - 
     - 1,379, 1,348 and 1,326 of 1,397 at ss, tt and ff; largest on the clk_ain data ports (``ain_data[0]`` hold 0.705 to 2.120 ns at ss) and the clk_ain period arc
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The closure of 2.0, with the spare plan as built and the attempts that
failed, is in *Release 2.0: one-pass base-layer build with spare-cell islands*.

Release 2.1
-----------

After release 2.0 the block's base layers were to stay frozen, with every
change made in metal with the spare cells. A reading of ``rtl/`` against
*Fulda-ASRC interface* found five faults of function that no bench of 2.0
caught (*Fulda-ASRC design review*, Review of release 2.1). Release 2.1
fixes four of them, R15, R16, R17 and R19, as a metal-only change of 2.0's
routed layout, the first use of the spare plan. The fifth, R18, is
``out_time`` falling back by 57.27 s after 2^32 cycles without a reference
pulse. Its fix needs registers that no spare flop of 2.0 can give, so 2.1
keeps the behaviour, the interface states it, and its run stays in as a
listed miss.

R16 and R19 each take a spare flop of the input island, which stands 114 to
280 um from some of the logic that they read. Their first metal versions
broke the 0.75 ns transition limit at ss on four nets whose small drivers
had to reach that island, and a metal change cannot resize a driver. For a
time the two fixes were left out of 2.1. They came back with repeaters: two
spare buffers of the control island, and a repair buffer of 2.0
(``rebuffer13554``) whose two loads moved to its own input net. The fourth
net, the history store's queue-full net, is no longer tapped, because any
change to it made the router lay a second trunk on met2 and more than
double its load. R19 reads an equivalent overflow term instead.

``rtl/`` stays 2.0's and equal to the lock, so ``make`` still rebuilds
2.0's layout to its recorded hash. ``eco/fixes.patch`` holds the fixes that
the change makes (R15, R16, R17 and R19) and is applied to a copy, whose
synthesis is the reference of the change's equivalence proof and whose RTL
every check of 2.1 reads. ``eco/deferred.patch`` holds R18 for the next
base-layer build. The change wires 20 spares of the config, control and
input islands and the reused repair buffer into 2.0's routed DEF and routes
the changed nets on met1 to met3, with every other net held, so no cell is
added, removed, moved or resized. The spare plan's layer rule was corrected
to what the sign-off's frozen check can hold: met4 carries the grid's
straps and the root clock trunks and is frozen with li1, via3, via4 and
met5, and a changed net keeps its via3s and its wiring above them
(*Fulda-ASRC specification*, Layers of a metal-only change). The frozen
check still counts each new contact as a change of li1, so that item is a
tool row of the sign-off, and ``make check-base-layers`` stands in for it.
The spares taken and the attempts that failed are in the run record,
*Release 2.1: metal-only change of release 2.0 with its spare cells*.

.. list-table:: Release 2.0 (release build of ee908ae) and 2.1 (release build of b2f7952)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Fix bench (R15 to R19)
     - 8 of 9 runs fail with their own verdict; the control ``r15_sticky_reset_phase0`` passes
     - 8 of 9 runs pass on the fixed RTL, the synthesized and the routed netlist; ``r18_lost_reference`` fails on each, a listed miss
   * - Cells, places, clock tree, pins, outline
     -
     - unchanged (frozen check: 0 cells added, removed, moved or resized)
   * - Layers below mcon, via3, met4, via4, met5 against 2.0
     -
     - 0 differences on 44 layers; on li1, 36 contacts gone and 54 new with the merged shapes equal around them
   * - Spare cells used
     - 0 of 566
     - 20 of 566 (config, control and input islands), and the repair
       buffer ``rebuffer13554`` as a repeater
   * - Changed nets, new wire
     -
     - 50 nets, 5,093.4 um on met1 to met3
   * - Setup at ss, hold at ff, shift
     - +0.658, +0.127, +5.101 ns
     - +0.402, +0.106, +5.097 ns
   * - Slowest transition on a changed net at ss
     -
     - 0.665 ns (``net19787``)
   * - Port skew at ss, clock pins at tt
     - 0.250 ns, 129.2 ps
     - 0.249 ns, 129.2 ps
   * - Idle standard-cell power, of full load
     - 14.3% (0.682 / 4.773 mW)
     - 14.3% (0.682 / 4.773 mW)
   * - Pins against release 1.0's table
     - 354 of 354
     - 354 of 354
   * - Liberty arcs moved against the release before by 10 ps or more
     - 1,379, 1,348 and 1,326 of 1,397 at ss, tt and ff (against 1.3)
     - 4, 0 and 0 of 1,397 at ss, tt and ff (against 2.0); the largest the clk_core period arc at ss, +0.255 ns
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

To rebuild 2.1, check out its commit in a fresh clone and run the two
commands above. The first builds 2.0's layout, checks its routed DEF
against the recorded hash and then makes the change. Release 2.0 stays
buildable from its own commit.

Release 2.2
-----------

Simulation of release 2.1's RTL through its ports, at ``LANES`` = 8 and
``LANES`` = 4, found seven more faults of function (R25 to R31), four of
them high, and R18 still open (*Fulda-ASRC design review*, Review of
release 2.2). Several fixes need new flops, and R18 needs 56-bit core
time, so 2.2 is a base-layer build, laid out once for all of them.

``rtl/`` now holds ``eco/fixes.patch`` and ``eco/deferred.patch`` applied
to 2.0's RTL, with the core time then widened from 44 to 56 bits, and the
fixes of R25 to R31. ``make`` builds 2.2 from ``rtl/`` to GDS with no ECO
stage, and ``make signoff`` signs off ``signoff/asrc.toml`` again. The
scripts of 2.1's metal change (``eco/``, ``flow/fix_*.py``,
``flow/fix_*.tcl`` and ``scripts/check_base_layers.py``) stay in the tree,
outside the build and CI, and run at commit a55db06. The fix bench runs on
``rtl/`` and its netlists (``make check-fix-bench``), and ``make
fix-bench-release-2-1`` runs the cases of 2.2's fixes on 2.1's RTL, where
each must fail. R18's row of ``signoff/pending`` and 2.1's li1 tool row
are gone, and the reference model package has left the lock so that its
loop filter and presentation time follow R28 and R18. The register map,
its reset values, the outline, the pins and the ports are unchanged.

Two release builds came before the one that was signed off. The first, of
rel22-3, failed the clocks check at the typical corner (159.04 ps against
150 ps on 13 clock pins of the ungated net, which the new gate of core
time's top bits had stretched from the timer's box). With that gate
gathered beside the root gates, the second, of 8eb6699, failed only the
140 ps closure aim (142.44 ps). A clkbuf_16 on the ungated net took the
worst clock pin to 118.1 ps and the port skew of ``clk_core`` to 0.153 ns,
for 16 uW of idle power. The release build of a9b2318 ended
``SIGNOFF PASS asrc: 30 passed`` with every project check passing. Setup
at ss is +0.283 ns and hold at ff +0.144 ns, and idle standard-cell power
is 14.8% of full load (0.720 against 4.864 mW), over the 13% aim. The
weaknesses left open are listed in the run record *Release 2.2:
base-layer build with the fixes of 2.1, R18 and R25 to R31*, What is
open.

Release 2.3
-----------

Simulation of release 2.2's RTL through its ports found that a stream
whose start-up increment is a few percent off, as after a ``T16`` that
spans a short pause of the input, never leaves LOCKING at the reset loop
settings (R32). R28's integrator held in every frame whose step the slew
limit cut, and in LOCKING that is nearly every frame. A frame that
re-centres now sets the integrator to the increment, and the loop locks
from a start-up increment up to 9.4% off at every supported setting. The
change is a base-layer change, so 2.3 is laid out again from ``rtl/``, with
the port-skew step's drivers and delay cells changed for the clock-network
transitions and idle power of the new layout. ``make
fix-bench-release-2-2`` runs the cases of R32 on 2.2's RTL, where each
must fail. The register map, its reset values, the outline, the pins and
the ports are unchanged.

The first release build, of 8518b18, ended ``SIGNOFF PASS asrc: 30
passed``, but two project checks failed on it: spare island lane4 stood
433 um from its logic against the plan's 400 um, and the ungated clock net
came within 0.44 um of supply metal on met3. That layout is withdrawn. The
flow now routes a root-rule net again around supply and macro metal that
it comes too near, places the islands of the lanes and the interpolator
inside their guides, gives slow tree cells their strongest size and puts
root clock sinks into free gaps of flipped rows. The release build of
40c5f33 ended ``SIGNOFF PASS asrc: 30 passed`` with both checks clean, but
idle standard-cell power came to 15.2% of full load against the limit of
15%, so 2.3 is not signed off. The run records are *Release 2.3: the ratio
loop takes out a start-up increment (R32)* and *Release 2.3, second
layout: root clock spacing against supply metal and spare islands in their
guides*.

