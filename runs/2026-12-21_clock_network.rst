Route-33 to route-36: clock-network edges and the root clock wires
==================================================================

The release build of route-31 passed sign-off, but ``make check-clock-slew``
found 90 of 9,783 clock-network pins over the grade's 0.40 ns at
ss_100C_1v60 (worst 0.658 ns), and the clock-route report kept 6 faults.
These runs took both down. Each is a whole flow from the tree onwards on the
placement of route-31; the figures come from ``signoff run --only
slack,electrical,clocks`` on the routed DEF and from the clock-network
transitions read on that run's slow-corner parasitics.

The sign-off's electrical check was run again with signoff 1.6d on a fresh
build of route-31 (commit 081e2ef). It passed and named data pins only
(worst 0.4602 ns at ``u_coef/u_bank_odd/u_macro/addr0[4]`` against 0.75 ns),
so the ``tool:`` row on clock-path transitions stays and
``make check-clock-slew`` still stands in. The whole sign-off of that build
ended ``SIGNOFF PASS asrc: 29 passed`` again.

Where the slow edges came from
------------------------------

The clock-network pins over 0.40 ns on route-31, grouped by the net that
drives them:

.. code-block:: text

    clknet_14_91_0__1298_ drv=sky130_fd_sc_hd__buf_2   fanout=2  worst=0.657 hpwl=375
    clknet_10_10_0__1298_ drv=sky130_fd_sc_hd__inv_1   fanout=4  worst=0.617 hpwl=187
    clknet_9_9_0__1298_   drv=sky130_fd_sc_hd__inv_2   fanout=3  worst=0.615 hpwl=430
    own_tree_trunk_12209  drv=sky130_fd_sc_hd__clkbuf_16 fanout=34 worst=0.507 hpwl=435
    clock_trunk12132      drv=sky130_fd_sc_hd__clkbuf_16 fanout=10 worst=0.495 hpwl=1408

The tree builder picks its inner cells from every buffer and inverter of the
library, and on the MAC array's tree it put ``buf_2``, ``inv_1`` and
``inv_2`` on nets of 200 to 430 um. The same nets were over the limit
already at the tree stage on placement parasitics. Its slew aim
(``-max_slew``) holds only at register clock pins. The entry buffer drives
the whole trunk and the branches between the eight root gates, 0.27 pF. The
held output words' own tree has one trunk buffer for 34 leaf buffers.

Runs
----

Route-33 gave the tree builder clock buffers and inverters of strength 4 to
16 only, put a repeater at the centre of the root gates (the entry buffer
then drives the trunk alone) and a middle level of buffers in the own tree.
Two pins stayed over (0.411 ns behind a ``clkbuf_4`` on a 393 um net), and
the clocks check failed on clk_ain:

.. code-block:: text

    fail port_skew/func/ss_100C_1v60/clk_ain: 1.4044 ns (at most 1.2207),
      u_input/u_fifo/u_core_release_write/stages[0]$_DFF_PN0_/CLK at 1.242, mean 2.646

The stronger cells made every tree about 0.3 ns later, and the one clk_ain
port register on the small ungated net did not follow. It already stood
1.06 ns ahead on route-31; the port-skew step balanced clk_core only.

Route-34 dropped the strength-4 cells, held each tree cell to a fifth of its
capacitance limit (``-sink_buffer_max_cap_derate 0.2``), ran the port-skew
step for clk_ain as well (three cells on one group), and added the widening
stage below. Its first try stopped at the stage's own check (9 spacing
violations around the ungated buffer), which is what the check is for; the
stage then went to one piece at a time. The run finished with 21 pins over,
all on one ``clkbuf_8`` net that 18 port-skew taps of the output stage's
tree had climbed to (0.599 ns, 773 um).

Route-35 gave such taps hubs of their own, at most six each, and reached 0
pins over (worst 0.383 ns on the net with the hubs). Route-36 also upsized
the driver of a net that takes hubs and moved each tree's first buffer to
within 60 um of its clock gate, since the gates, at most an ``sdlclkp_4``,
drove up to 240 um to it (0.362 ns).

A separate run on route-31's flow (route-33b) made the clock port pins 6 um
long in place of 2, so that the router's narrow piece might fall inside the
pin. The router started the piece at the pin's inner end instead (1.62 um of
met4 at 0.3 um outside the pin), and the changed placement left 12 faults.
It was not kept.

Root clock wires at the rule's width
------------------------------------

The router narrows a wire of a non-default rule to the default width for
its last 1.5 to 1.8 um into a pin. On met3 and met4 these were the faults at
the clock ports in every run since route-14. ``flow/clock_widen.tcl`` runs
after the routed repair. It writes each narrow met3 or met4 piece of a root
clock net again under the root rule and counts the router's rule violations
and the wiring faults after each one; a piece that adds one goes back to the
router's width. A copy of all 1,674 clock nets through the same code gave a
DEF identical to the router's. On route-36 it widened 10 pieces and kept
none narrow:

.. code-block:: text

    [INFO FLW-0974] port_skew_17634: 5 narrow paths on met3 and met4 widened
    [INFO FLW-0976] 10 root clock paths widened, 0 left narrow; routing rule violations: 0

What the report keeps are met2 pieces at the li1 pins of root gates, where
via2 stands one or two met3 tracks from via1 (1.02 um against the report's
1.0 um pin-access allowance). Pin access on met2 is the router's choice, and
no stage here changes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-31 (release build)
     - Route-33
     - Route-34
     - Route-35
     - Route-36
   * - Clock-network pins over 0.40 ns at ss, worst
     - 90, 0.658 ns
     - 2, 0.411 ns
     - 21, 0.599 ns
     - 0, 0.383 ns
     - 0, 0.370 ns
   * - Setup and hold slack
     - +0.299, +0.134 ns
     - +0.240, +0.131 ns
     - +0.323, +0.089 ns
     - +0.329, +0.146 ns
     - +0.350, +0.137 ns
   * - Port skew clk_core at ss, clk_ain at ss
     - 0.175, 1.064 ns
     - 0.263, 1.404 ns (fail)
     - passed, figures not read
     - 0.244, 0.105 ns
     - 0.222, 0.090 ns
   * - Clock-pin slew at tt
     - 124.5 ps
     - 108.8 ps
     - passed, figure not read
     - 105.8 ps
     - 100.8 ps
   * - Clock-route report faults
     - 6
     - 3
     - 6
     - 4
     - 2

Route-35's idle power, on ``make check-power``, was 17.7% of full load
(0.950 against 5.375 mW), against 17.3% on route-31 (0.957 against 5.523
mW). The power breakdown by clock group was not run for it. Idle power stays
open.

The release build
-----------------

Route-36's flow is commit 4bc1f8a. A fresh clone of that commit with an
empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` and ``make
handoff``. Its routed DEF equals route-36's byte for byte, and it replaces
the build of route-31 as the release build.

.. code-block:: text

    PASS  drc          3 of 3 items passed
    SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL: idle standard-cell power is 17.5% of full load
    18 root clock nets, 2 faults
    ss_100C_1v60: clock-network pins: 8849, over 0.40 ns: 0
    tt_025C_1v80: clock-network pins: 8849, over 0.40 ns: 0
    ff_n40C_1v95: clock-network pins: 8849, over 0.40 ns: 0
    scan_en: 6007 selects of 6007 endpoints, port to select 1.153 to 5.759 ns (max), shift period 40.000 ns

Setup +0.350 ns at ss_100C_1v60, hold +0.137 ns at ff_n40C_1v95, shift
setup +4.370 ns, port skew 0.222 ns (clk_ain 0.090 ns), clock pins 100.8 ps
at tt, IR drop 0.193% on VDD. Idle power is 0.949 against 5.420 mW. The
clock-network pins nearest the limit are 15 pins on two tree nets between
0.36 and 0.370 ns at ss. The hand-off views passed their port check (9 of
9) and every hand-off SDC read alone (12 of 12). ``signoff run
signoff/asrc.toml --release`` on the same build then ended ``SIGNOFF PASS
asrc: 30 passed``, the record of ``runs/signoff.csv`` among them. Its bars
judge the sign-off's own checks, and the project's rows in
``signoff/pending`` stay open beside it. ``runs/2026-12-21_release_signoff.txt``
and ``runs/2026-12-21_clock_route_report.txt`` hold excerpts.
