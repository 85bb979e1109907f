Release 1.3: functional ECO of release 1.2 at the resets
========================================================

The requirements ask that no port accepts a transfer while the logic behind
it is in reset, and that each reset be tested alone, in mid-traffic, with an
access in the first cycle after it ends. Up to release 1.2 the interface
document listed where the block fell short: no run cut an AXI access or a
waiting beat with a reset, and the lock count behind ``STATUS.locked`` was
cleared asynchronously while the configuration slave could still read it.
The chip already routes to release 1.0's abstract, so we made release 1.3 a
functional ECO on the routed layout of 1.2. ``rtl/`` stays 1.2's, the RTL
change is the patch ``eco/reset.patch``, and the ECO is a scripted stage on
1.2's routed DEF.

Specification first
-------------------

*Fulda-ASRC interface* (Resets) now says, for each reset alone and each
port, what is seen from the fall to the first cycles after the rise: each
AXI handshake step that ``rst_core_n`` or ``rst_cfg_n`` can cut, which
answer comes and which coefficient word remains, what the master must do, a
frame cut on the east port and how a receiver tells it. It states that every
port refuses transfers from the first clock edge after the fall, and how the
patch closes the two clk_core edges that ``core_sreset_n``'s synchronizer
let through.

Bench on release 1.2
--------------------

The reset bench (``tests/asrc_reset_tb.sv``, commit 02a5263) was written
from that section alone and run on 1.2's RTL before the patch existed. Its
six runs place each reset at offsets of 0 to 3 cycles from the handshake or
beat that it cuts, and check all three ports in the reset window and after
it (``runs/2026-12-22_reset_bench_release_1_2.txt`` has the failures with
their traces):

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Release 1.2
   * - ``core_axi``
     - register and window writes and reads, each step, ``rst_core_n``
     - 24 of 56 fail
   * - ``core_registers``
     - STATUS and the 11 other core RO registers after ``rst_core_n``
     - 19 of 50 fail
   * - ``core_output``
     - waiting and flowing beats, cut-frame rule
     - pass (24 cases)
   * - ``core_input``, ``ain_input``
     - input frames cut by ``rst_core_n`` and ``rst_ain_n``
     - pass (8 and 9 cases)
   * - ``cfg_axi``
     - register and window writes and reads, each step, ``rst_cfg_n``
     - pass (56 cases)

From the ``core_axi`` trace, a register write offered 0 cycles before the
fall (``c0`` is the core reset asserted, ``^`` a ``clk_cfg_out`` edge)::

    |  cycle  resets   clk_cfg | aw v r addr  w v r data     | b v r rs
    |     80   c0 a1 g1   ^    | 1 0 038    1 0 5a3cf000 | 0 1 0
    |     81   c0 a1 g1        | 1 0 038    1 0 5a3cf000 | 0 1 0
    |     82   c0 a1 g1   ^    | 1 1 038    1 1 5a3cf000 | 0 1 0
    |     83   c0 a1 g1        | 1 1 038    1 1 5a3cf000 | 0 1 0
    |     84   c0 a1 g1   ^    | 0 0 038    0 0 5a3cf000 | 0 1 0

The ready signals rise in the reset and the write is taken at cycle 84, then
answered SLVERR after the reset without being performed. A STATUS read whose
``cfg_arready`` was high at the fall was answered OKAY during the reset with
0x00000023: PLAY, with the locked bit already cleared.

Causes and fixes
----------------

Both failures have one cause each, and the patch has two parts.

* The slave saw the core reset only through ``core_sreset_n``, two clk_core
  edges after the fall, so its ready signals could still rise. The patch
  clears the two ready flops asynchronously on ``cfg_reset_n &&
  core_reset_n`` (``core_reset_n`` is the core reset synchronizer's output,
  which falls with the port). An offer that waits is taken once the core is
  out of reset.
* The lock count was the one register read by the slave with an
  asynchronous clear. The patch clears it synchronously from
  ``core_sreset_n``. With the first fix in place no access reaches STATUS in
  those two edges, so no bench run can tell the two apart at the ports. The
  rule is checked on the netlists by ``make check-slave-reads``, which finds
  the five lock-count flops on 1.2's netlist and none on 1.3's.

``eco/reset.patch`` changes four files (15 lines in, 6 out): the slave, the stream
control, and the port lists that carry ``core_reset_n`` to the slave. It
adds no flop. ``make reset-rtl`` applies it to a copy of ``rtl/`` in the
build folder, and ``make reset-synth`` synthesizes that copy as the
reference of the equivalence check.

The reset ECO
-------------

``make reset-eco`` refuses a start whose routed DEF differs from 1.2's
recorded SHA-256 (``flow/release_1_2_def.sha256``; ``make
reset-eco-start-fault`` shows the refusal on a copy with one coordinate
changed). ``flow/eco_reset.py`` then makes the netlist change in the DEF.

.. list-table::
   :header-rows: 1

   * - Cells
     - Change
   * - ``eco_ready_reset`` (and2_1)
     - ``net4907`` (configuration reset branch) and ``net8997`` (core
       reset branch) in, ``eco_ready_reset_n`` out to the RESET_B pins of
       ``write_ready`` and ``read_ready``
   * - ``eco_lock_reset_0`` to ``_4`` (and2_1)
     - each old D net of ``lock_count[i]`` and ``net9205``
       (``core_sreset_n``) in, ``eco_lock_count_d_i`` out to the flop's D
   * - ``eco_lock_tie`` (conb_1)
     - ``eco_lock_reset_high`` to the five lock-count RESET_B pins, taken
       off ``net9013`` (a core reset branch)
   * - fillers
     - 7 of the start taken out where the new cells stand, 10 put into what
       they leave
   * - resized, moved
     - none

Sixteen nets change: the six new ones and ``net4907``, ``net8997``,
``net9013``, ``net9205`` and the five old D nets. The script traces
``net4907``, ``net8997`` and ``net9205`` through buffers back to the
configuration reset, core reset and synchronous core reset synchronizers
before it uses them. Each new cell goes into filler in a row beside the
cells that it serves, where every pin has a point with free met1 around it.
The scratch DEF for the router holds every other net as special wiring, the
root rule's nets grown by the 0.3 um between its spacing and the layer's,
so the router (``flow/eco_reset_route.tcl``) routes the 16 nets and moves no
wire of 1.2. ``flow/eco_reset_splice.py`` puts their wiring into the patched
DEF and takes out the 24 fill shapes within 3 um of it. The stage takes
about 3 minutes and repeats byte for byte: the release build's DEF equals
the trial's.

Three placements were tried before this one:

* Cells in the nearest filler, with no regard to the wiring above: the
  router found no access point for 12 pins (DRT-0073), because wires of 1.2
  cross the filler on met1.
* Free met1 and met2 around a pin point: the router passed, but the lock
  gates went up to 55 um from the o21ai_0 cells that drive their inputs,
  and one such wire of 33 um gave 0.836 ns of transition at ss against
  0.75. The gates now stand beside those drivers.
* The core reset taken from ``net19076``, a leaf 4 um from the gate: the
  leaf ends the reset tree's 10 ns of buffers, and the ready flops'
  recovery check at ss kept 0.022 ns. ``net8997`` is a branch 20 um away
  that the fall reaches about 8 ns sooner.

Sign-off
--------

``signoff/asrc_reset_eco.toml`` has the same locked limits and the settings
that it shares with 1.2's configuration (``signoff/asrc_common.toml``). Its
``design`` is ``eco/asrc_reset_eco.json``, the patched copy of the RTL, and
its ``synth`` is that copy's netlist. Its ``[frozen]`` table starts from
1.2's DEF as rebuilt and keeps placement, pins, pin order, outline and the
clock tree. A first try listed the 7 fillers under ``except``; the check
does not count fillers as start cells and failed on names that matched no
change, so the table has no ``except``. Its own goals hold port skew to
0.45 ns, clock pins at tt to 140 ps, and moved and resized cells to 0. The
reset bench is an extra bench, and three faults are planted in
``eco/reset.patch``: the ready flops without the core reset
(``core_axi`` and ``core_registers`` fail), without the configuration reset
(``cfg_axi`` fails), and the lock count's asynchronous clear
(``make check-slave-reads`` fails).

Release build
-------------

A fresh clone of commit b4d8e26 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` in 81 minutes. Its flow rebuilt release 1.1's routed
DEF and release 1.2's ECO to their recorded hashes (the reset ECO starts
only from the latter), and the reset ECO's DEF equals the trial's byte for
byte. The sign-off ended::

    PASS  frozen       5 of 5 items passed, 545 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  drc          3 of 3 items passed, 2937 s
    PASS  faults       3 of 3 items passed, 20 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS asrc_reset_eco: 31 passed; not applicable: rebuilt, levels, record

Every project check passed, and ``make signoff`` exited 0. The reset bench
passed its six runs on the patched RTL, the synthesized netlist and the
routed netlist (129 s); the slave-read check found none of the 361 core
registers behind the slave's read data with a live asynchronous clear; the
port-trace check found the 12 bench runs identical at every port to release
1.0's RTL (the reset patch changes nothing that those runs do); each ECO
refused its changed start. ``make handoff`` found 354 of 354 pins as in release 1.0's table, and ``signoff run signoff/asrc_reset_eco.toml --release`` on the same build ended ``SIGNOFF PASS asrc_reset_eco: 32 passed; not applicable: rebuilt, levels``, the record check among them (22 of 22 figures within 2%).

.. list-table:: Targets, release 1.2 (release build of bd61baa) and release 1.3 (release build of b4d8e26)
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.3
   * - Setup at ss, OCV and aging
     - >= 0
     - +0.568 ns
     - +0.565 ns
   * - Hold, all corners
     - >= 0
     - +0.135 ns at ff
     - +0.135 ns at ff
   * - Scan shift setup at 25 MHz
     - >= 0
     - +4.565 ns
     - +4.565 ns
   * - Frame time
     - <= 144 cycles
     - 143
     - 143
   * - Data transitions and loads
     - 0.75 ns, Liberty
     - 0 over
     - 0 over
   * - Clock pins at tt (margin 140 ps)
     - <= 150 ps
     - 127.3 ps
     - 127.5 ps
   * - Port skew at ss (margin 0.45 ns)
     - <= 0.5 ns
     - 0.186 ns
     - 0.187 ns
   * - Clock-network transitions
     - <= 0.40 ns
     - 0 of 8,957, slowest 0.357 ns
     - 0 of 8,957, slowest 0.357 ns
   * - Clock-route report
     - 0 faults
     - 0 on 18 root nets
     - 0 on 18 root nets and 8 port-skew nets
   * - Static IR drop
     - <= 3%
     - 0.193%, 0.191%
     - 0.193%, 0.191%
   * - Idle standard-cell power
     - <= 15%
     - 13.4% (0.692 of 5.167 mW)
     - 13.4% (0.692 of 5.167 mW)
   * - Flops behind clock gates
     - >= 85%
     - 99.4%
     - 99.4%
   * - Synthesized size, buffers and ties aside
     - <= 55,500
     - 28,379
     - 28,369 (patched RTL)
   * - Die outline
     - <= 7,239,404 um2
     - 7,239,404 um2
     - 7,239,404 um2
   * - Pins against release 1.0
     - all equal
     - 354 of 354
     - 354 of 354
   * - Frozen check
     - kept items unchanged
     - 0 cells changed, 3 nets rerouted
     - 7 cells added, none moved, 17 nets rerouted
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - clean
   * - Coverage, lines and branches
     - >= 90%
     - 98.7%, 97.9%
     - 98.7%, 97.9%
   * - Mutants, all and control
     - >= 85%, >= 70%
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Reset bench (six runs)
     - pass
     - 2 runs fail
     - pass on RTL and both netlists
   * - Port trace against 1.0
     - identical
     - 12 of 12
     - 12 of 12


What is open
------------

* A fall of ``rst_core_n`` or ``rst_cfg_n`` within the recovery time of a
  ``clk_cfg_out`` edge leaves that edge's handshake undefined. No simulation
  shows it; the bench keeps every fall away from the clock edges, and the
  integration notes ask the chip to avoid it.
* The lock count's fix cannot be seen at the ports, so the netlist check and
  its fault stand behind it, not a bench run.
* The sign-off's mutant draw has no mutant in the patched lines; the three
  faults stand for them. The reset bench runs on netlists only in the
  project's check, since the sign-off runs extra benches on the RTL.
* The scratch run of the router reports 379 violations among the held
  wires (off-grid points of converted shapes, and the clock rule's grown
  shapes against each other), none on a changed net. They are artefacts of
  the scratch copy, which is not the layout; the sign-off's routing and DRC
  checks of the merged layout found nothing.
* The spacing of the new wires to the root clock nets rests on the grown
  shapes in the scratch copy and on the clock-route report, which found 0
  faults; the sign-off's routing check holds the rule's nets to the LEF's
  spacing only.
* Still open from before: the ``tool:`` row for clock-network transitions
  (``make check-clock-slew`` stands in and passes), the clk_ain entry's
  0.95 um of single-width met2, and the idle free trunk (0.138 mW).

