Route-22 to route-24: port skew, clock-pin slew and the always-on set
=====================================================================

Route-21 failed sign-off on two clock figures: 0.545 ns of port-register skew
at ss_100C_1v60 and a 152.1 ps clock-pin edge at tt_025C_1v80, both at
scan-chain ends that the port-skew step had put behind a ``clkbuf_8`` halfway
between the tree and the register. Idle power stood at 20.3% of full load.
These runs took the clock figures inside the margins of the closure issue
(0.45 ns and 140 ps) and worked on the always-on set. Every run is a whole
flow from the stage that changed; the sign-off figures come from
``signoff run --only slack,clocks,electrical`` on the routed DEF, the power
figures from ``make check-power`` and ``make power-breakdown``.

Power on extracted parasitics
-----------------------------

``make check-power`` read the routed DEF with wire loads estimated from
placement, since no stage wrote parasitics. It now extracts the routed
layout at the typical RC corner (``scripts/extract_parasitics.tcl``) and
reads that SPEF; 782 drivers stay unannotated, all of them tie-cell outputs
and antenna loads with nothing on their nets. The same activity of route-21
then reads 22.2% in place of 20.3%: the clock nets' coupling and the
double-width root rule add 0.26 mW to the idle clock.

``scripts/power_breakdown.py`` splits each run's cell-by-cell power (the
check now keeps it as JSON) by clock group, traced from the clock ports
through buffers and gates: the free trunk to the root gates, the tree of the
ungated registers, the gated trees, the always-on registers, their fan-out
cone up to the next register, other logic, and leakage.

The reset input's buffer chain (route-20)
----------------------------------------

Route-20 failed sign-off by 11.8 ns on the path from ``rst_core_n`` to the
first stage of ``u_core_sreset``. The taps of that run were not the cause.
The reset input enters at the north edge's west part and runs about 2.4 mm
to its synchronizers, which stand with the always-on registers beside the
root gates. The net also reaches the reset pins of ``u_core_reset``, and the
layout tool buffers nets ahead of reset pins against coupling from switching
neighbours (``RSZ-9970``): each repair, at placement, behind the tree, at
global routing and on the routed design, cuts the net again into pieces of
40 to 70 um, each behind a buffer of its own. The path is timed only by its
``set_max_delay`` of one period. The chain seen in sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers on the path
     - Arrival at the D pin
     - Slack
   * - route-20
     - about 100
     - 24.6 ns
     - -11.8 ns
   * - route-21
     - 96
     - 12.55 ns
     - +0.32 ns
   * - route-22
     - 32
     - 7.93 ns
     - +4.94 ns

Route-21 passed by 0.32 ns only. How long the chain grows follows the
repairs from run to run; nothing in the flow bounds it yet, and it stays
listed as a weakness.

Route-22: taps beside their sinks, the frame timer beside the root gates
-----------------------------------------------------------------------

* ``flow/port_skew.tcl`` puts each tap it inserts at the centre of the
  registers it takes, so that the long wire is the climbed net's and the
  register's edge comes from a buffer next to it.
* The frame timer gets a guide box south-west of the root gates
  (``flow/macros.tcl``). Left to the placer it stood 500 um west of the gates,
  and its always-on branch drew 0.12 mW in idle.
* The trunk net keeps its one driver: clock-net repair had put a
  ``clkbuf_16`` beside the repeater, which drew 74 uW in idle on extracted
  parasitics.

.. code-block:: text

    PASS port_skew/func/ss_100C_1v60/clk_core: 0.30461 ns (at most 0.5)
    PASS slew/func/tt_025C_1v80: 114.93 ps (at most 150)
    FAIL setup/func/ss_100C_1v60: -0.024006 ns, ref_pulse to
         u_control/u_phase/ref_core_time_captured[25]$_SDFFE_PP0P_/D

The setup miss ran through four ``clkdlybuf4s50_1`` hold cells (3.8 ns)
behind the capture's input select. The timer launched its core time 1.8 ns
ahead of the capture registers, which the port-skew step holds at the mean,
and hold repair put its delay on the select's output, which the reference
pulse's path shares.

Route-23: the always-on set compact, the timer at the mean
----------------------------------------------------------

* The ungated buffer drives its registers and the two timer gates directly;
  the tree builder had given them an ``inv_16`` root and two levels of
  leaves.
* The 70 cells that take the timer's low count join the timer's box, so that
  the count's nets stay inside it.
* The timer's ungated registers and its two clock gates are held to the
  mean by the port-skew step, the gates as a whole with the latest register
  behind them, so that the core time launches with its captures.

.. code-block:: text

    PASS setup: +0.213 ns; hold +0.132 ns
    PASS port_skew/func/ss_100C_1v60/clk_core: 0.15966 ns
    FAIL slew/func/tt_025C_1v80: 272.2 ps, u_control/u_timer/time_low[1]$_DFF_PN0_/CLK; 22 of 6007 pins over
    FAIL capacitance/func/ss_100C_1v60: u_coef/u_bank_even/u_macro/dout0[12] 40.98 fF (at most 27.56)

The slow edges were the always-on group's: the port-skew step drove its 15
registers across two boxes with a ``clkbuf_4``. The SRAM pin drove a buffer
that the routed repair had placed 200 um away.

Route-24 to route-27: edges, read pins and margins
--------------------------------------------------

* Route-24: the entry buffer drives the whole trunk (the halfway repeater
  drew 80 uW in idle), and an early group of more than six registers gets a
  ``clkbuf_8``. The always-on group's edges were then sharp, but a clk_ain
  synchronizer stage that placement had left 660 um from the clk_ain gate
  reached 282 ps behind the gate's buffer, and two SRAM read pins again drove
  37 to 41 fF.
* The read pins' loads are their capture flops in strips 50 um from the
  pins. Repair had put buffers on two of these nets, the strips' guides kept
  the buffers out, and the legalizer moved them 150 to 300 um away, which the
  pins then drove. Read nets whose loads are all flops are now left alone by
  every repair (``flow/macros.tcl``).
* Route-25 placed the clk_cfg divider's toggle between the two gates that it
  enables. One SRAM data input read 0.7527 ns against 0.75 ns in sign-off,
  where the routed repair's own extraction had it inside the limit, and the
  clk_ain synchronizer again stood far from its gate (307 ps).
* Route-26 moves an ungated register on a small clock net to its gate when
  it stands more than 100 um away, and route-27 gives the routed repair's
  slew and load rounds margins of 3% and 5%.

Route-28 to route-30: the reset inputs
--------------------------------------

Route-27 met setup by 0.38 ns, and its worst path was the reset chain again:
``rst_core_n`` through 51 buffers, 12.54 ns of arrival against 12.87 ns. The
buffers lay in two piles of 14 to 16 at the lower edge of the interpolator's
guide box (x 475 to 507 um and 962 to 1031 um, y about 1,015 um), each a
single-fanout ``load_slew`` buffer of a later repair. The clock-entry hook
now takes every buffer off the three reset inputs, gives each port buffer a
``buf_16`` and puts repeaters of the same cell about 600 um apart on the
straight line to the synchronizers; all of them and their nets are
dont_touch, so no later repair adds to them. With the port buffer alone
(route-29) the loads of ``rst_core_n`` saw 1.154 ns edges at the slow
corner; route-30 has three repeaters on ``rst_core_n`` and two on each of
the other reset inputs. Route-28 (a ``clkbuf_16`` for early port-skew groups
of more than six registers, after the 159 ps of route-27) was stopped in
detailed routing and its change went into route-29, where the clock pins
reached 125.7 ps.

Route-31: the routed repair's edge limit
----------------------------------------

Route-30 met every reset edge, and one history SRAM's data input read
0.7513 ns against 0.75 ns in sign-off, the same pin as in route-25. The
routed repair prices most nets quickly (about 2% off, 5% on small nets,
``RCX-0920``) and runs its slew rounds only where a limit is broken, so the
margins of route-27 never came into play. ``flow/eco.tcl`` now sets a data
edge limit of 0.70 ns for the repair and the grade's 0.75 ns after it.

Idle power by clock group
-------------------------

``make power-breakdown`` on the idle and workload runs of ``make
check-power``, both on parasitics extracted at the typical corner. Dynamic
power of the standard cells in uW; leakage of the standard cells is 0.2 uW in
both builds, and the SRAMs' 177 uW of leakage is not counted.

.. list-table::
   :header-rows: 1

   * - Group
     - route-21 idle
     - route-31 idle
     - route-31 full load
   * - Free trunk from the clock entry to the root gates
     - 309
     - 150
     - 150
   * - Tree of the ungated registers
     - 176
     - 60
     - 60
   * - Root gates, with the timer's two gates
     - 38
     - 39
     - 42
   * - Gated trees (output 88, control 68, forwarded clock 35, clk_cfg 20, timer 21 in route-31)
     - 229
     - 231
     - 1,674
   * - Always-on registers
     - 107
     - 106
     - 106
   * - Cells that the always-on registers drive, up to the next register
     - 214
     - 150
     - 168
   * - Gated registers
     - 154
     - 153
     - 1,736
   * - clk_ain entry, gate, ungated buffer and gated tree
     - 43
     - 37
     - 53
   * - Other logic
     - 35
     - 30
     - 1,533
   * - Standard cells in all (``make check-power``)
     - 1,305
     - 957
     - 5,523
   * - Idle share
     - 22.2%
     - 17.3%
     -

The always-on set went from 0.81 mW to 0.47 mW (trunk, ungated tree,
registers and their fan-out). What is left is clocked by design in idle
frames: the output root gate is open for 9.2% of the idle cycles, while the
output stage walks its frame cycle through the 141 result slots to send
silent beats, and the control root gate for 4.3%, while the loops run once a
frame; together their trees and registers draw 0.27 mW. The free trunk is
1 mm of double-width met4 from the north-edge entry to the root gates at the
channel centre, where the plan puts the clock entry beside the gates. The
forwarded configuration clock runs on every other edge for the AXI master.
The requirement's 15% and the closure issue's 13% are not met; idle power
stays in ``signoff/pending`` with this cause. The next step is in the RTL:
idle frames that skip the slot walk, and a root gate of their own for the
loops' registers.

Scan enable
-----------

Both modes of sign-off hold ``scan_en`` by case analysis, so its tree to the
scan-mux selects is timed in the flow only. ``make scan-enable-timing`` times
it under the shift constraints with ``scan_en`` free, on the sign-off's
parasitics. On the release build:

.. code-block:: text

    scan_en: 6007 selects of 6008 endpoints, port to select 1.065 to 4.858 ns (max), shift period 40.000 ns
    scan_en: 5734 selects of 6008 endpoints, port to select 0.522 to 1.567 ns (min), shift period 40.000 ns

The latest select sees ``scan_en`` 4.858 ns after the port at the slow
corner, against a 40 ns shift period of which the tester budget leaves the
port 20 ns; the earliest 0.522 ns after it at the fast corner.

Clock-route report
------------------

The report of the release build (``make clock-route-report``), whose fault
case flagged a wire moved to met2 (8.16 um) as it must:

.. code-block:: text

    FAIL clk_core: 1.54 um on met4 at width 0.3
    FAIL clk_ain: 1.84 um on met4 at width 0.3
    FAIL clock_free12133: 1.02 um on met2
    FAIL clock_trunk12132: 1.19 um on met2
    FAIL clock_trunk12132: 1.87 um on met2
    FAIL clock_trunk12132: 1.19 um on met2
    17 root clock nets, 6 faults

The met4 pieces are the router's taper into the clock ports' pins: the last
1.5 to 1.8 um before the pin shape at default width. The met2 pieces are its
access to the li1 pins of the root gates and the ungated buffer, where via2
stands one to six tracks from via1. No step of this round changed either, and
the count moved between 4 and 7 from run to run with the placement of the
gates. The row stays in ``signoff/pending``; the next steps are longer clock
pins, so that the taper falls inside the pin shape, and a stage on the routed
database that widens the tapered pieces, checked by DRC.

The release build
-----------------

A fresh clone of commit 5f4554e with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` and ``make handoff``. Its routed DEF equals
route-31's byte for byte.

.. code-block:: text

    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed, 3634 s
    SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL: idle standard-cell power is 17.3% of full load
    ss_100C_1v60: clock-network pins: 9783, over 0.40 ns: 90

The project's checks that passed: scan shift through all eight chains, X
propagation, clock gating (99.4%), feed points (55 lines), the idle SRAM
watch and the proof of mutant 19. Idle power, the clock-route report and the
clock-network transitions did not.

Clock-network transitions
-------------------------

The grade holds clock nets to 0.40 ns. The sign-off's electrical check passed
every route of this round and named no clock-network pin: its timer holds
the pins of a propagated clock tree to the data limit and applies
``set_max_transition -clock_path`` to none of them, and its clock check
judges register clock pins only (150 ps at tt). ``make check-clock-slew``
(``scripts/check_clock_slew.tcl``, on the sign-off's parasitics) stands in.
On route-31 it reads:

.. code-block:: text

    OVER 0.657 ns clkbuf_15_118__f__1298_/A
    OVER 0.617 ns port_skew_tap_19341/A
    OVER 0.507 ns own_tree_leaf_12155/A
    clock-network pins: 9783, over 0.40 ns: 90

With a limit of 0.70 ns the same run reads 0 pins over, so the check passes
where nothing breaks its limit. Four causes: two deep branches of the MAC
array's tree; a tree net that took two port-skew taps, which since route-22
stand beside their registers and leave the long wire on the climbed net;
the held output words' own tree, whose one trunk buffer drives 33 leaf
buffers; and the 1 mm trunk to the root gates without its repeater since
route-24 (0.49 ns). No register clock pin is over. The miss was found after
route-31 and stays open in ``signoff/pending``; the fixes (a repeater on the
trunk again, a middle level in the own tree, a second buffer halfway on a
tap's long wire, and a slew bound on the tree builder's inner nets) have not
been run.

Route-32: a first try at the clock-network transitions (not released)
----------------------------------------------------------------------

After the release build, a clone of the release flow ran three of the fixes
named above: the repeater halfway down the trunk again, a middle level of six
buffers in the held output words' own tree, and port-skew taps halfway to
their registers as ``clkbuf_16``. ``make check-clock-slew`` on its own
sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release build (route-31)
     - Route-32
   * - ss_100C_1v60
     - 90 pins over, worst 0.658 ns
     - 52 pins over, worst 0.843 ns
   * - tt_025C_1v80
     - 4 pins over, worst 0.406 ns
     - 5 pins over, worst 0.492 ns
   * - ff_n40C_1v95
     - 0
     - 0

The own tree's leaves and the taps' inputs came under the limit. What is
left: the eight root gates' clock pins (the halfway repeater does not bring
the 600 um below it under 0.40 ns), 32 inner and leaf buffers of the MAC
array's tree, and a gate that antenna repair hung on one of that tree's nets
as a load (``antload73``, 0.843 ns). Its sign-off of slack, clocks and electrical passed the first two (setup
+0.234 ns, hold +0.138 ns) and failed electrical on that antenna load, whose
0.843 ns breaks the data limit as well. The next run needs the trunk split into
shorter pieces or a stronger repeater near the gates, a slew bound on the
tree builder's inner nets, and antenna repair kept off clock nets. The
change was not committed to the flow, and the release stays on route-31.
