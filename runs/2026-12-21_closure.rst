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
