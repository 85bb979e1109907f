route-8: second whole sign-off, on the idle-power RTL
=====================================================

route-8 is route-7 with the repair at global routing extended. The
``test_mode`` nets are repaired with their case analysis lifted, which
route-7 still lacked, and slew, capacitance and hold are repaired once more
after the first hold repair, since its delay cells on long nets gave slow
edges. The shift SDC keeps its two clocks. Detailed routing ended clean,
and the flow's own report after fill read +0.04 ns of setup slack with
``scan_en`` free::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Design area 3400480 um^2 48% utilization.

The whole run (``make signoff SIGNOFF_FLAGS=--record``, four jobs) took 53
minutes, the longest part in KLayout's DRC::

    SIGNOFF FAIL asrc (not signed off): 24 passed; failed: equiv, rtl, slack, clocks, electrical, record

Five of the six failures were rows of ``signoff/pending`` under which
nothing failed any more, and they were removed after the run:

* equiv and rtl: the 28 sample registers now match, with ``test_mode`` held
  at 0 beside ``scan_en`` and the ``clk_ain`` root gate instantiated.
* slack: the shift mode passes (+4.019 ns setup at ss_100C_1v60), since
  sign-off holds ``scan_en`` high there and no longer times it as a port
  path into the ``clk_ain`` flops.
* electrical: no pin is over its slew or capacitance limit at any corner.
* clocks, slew: the worst clock pin reaches 114 ps at the typical corner.
* record: the run's figures went to ``runs/signoff.csv``.

The one real failure is the port skew of ``clk_core``, 1.695 ns against
0.5 ns in the functional mode and 1.2 ns in shift. The 710 port registers
hang on gated trees that are built one by one, and nothing balances the
trees against each other (``runs/2026-12-20_route_idle_power_rtl.rst``).
With that row in ``signoff/pending`` the verdict is SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-4
     - route-8
     - Target
   * - Setup slack, func, ss_100C_1v60
     - +0.402 ns
     - +0.191 ns
     - 0
   * - Hold slack, func, ff_n40C_1v95
     - +0.124 ns
     - +0.115 ns
     - 0
   * - Setup slack, shift, ss_100C_1v60
     - -12.696 ns
     - +4.019 ns
     - 0
   * - Pins over 0.75 ns or their capacitance limit
     - 73 and 203
     - 0 and 0
     - 0
   * - Port skew, ss_100C_1v60
     - 1.545 ns
     - 1.695 ns
     - 0.5 ns
   * - Clock pin transition, tt_025C_1v80
     - 303 ps
     - 114 ps
     - 150 ps
   * - Static IR drop
     - 0.20%
     - 0.20%
     - 3%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0
   * - Standard-cell area
     - 459,606 um2
     - 487,503 um2
     -
   * - Utilization
     - 47.6%
     - 48.0%
     -
   * - Power, workload
     - 60.5 mW
     - 58.1 mW (52.5 mW of SRAMs)
     -

The project's own checks ran on the routed netlist after the run. Scan
shift through all eight chains, X propagation and clock gating (99.4% of
6,007 flops behind a gate) passed. Idle power did not:

.. list-table::
   :header-rows: 1

   * - Window (make check-power, route-8)
     - Cells
     - Clock
     - Sequential
     - Combinational
   * - Workload
     - 5.100 mW
     - 1.568 mW
     - 1.855 mW
     - 1.677 mW
   * - Idle
     - 1.019 mW (20.0%, limit 15%)
     - 0.584 mW
     - 0.265 mW
     - 0.170 mW

Most of the idle clock power is the tree of the 30 ungated registers, which
are spread over the die and keep about 20 buffers switching (0.169 mW), and
the three ``clkbuf_16`` on the trunk (0.054 mW). Gathering those registers
beside the root gates is the next step. The clock route
report still fails with 41 wires of the 19 root clock nets on met1 or met2,
the longest 78.2 um of met1 on the net into the configuration activity gate.
The router tapers each root wire to default width within about 30 um of a
pin and leaves the clock layers there, so spreading the clk_core gates 100 um
apart did not cure it.

SRAM timing rests on the typical-only view with its derate, so paths through
the macros are estimates. The hand-off views (LEF, three Liberty corners,
netlists and SPEF) were written again from this layout and passed their own
check.
