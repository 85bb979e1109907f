Release 2.0: clock insertion, the global skew figure and the sink clusters
==========================================================================

Release 1.3's sign-off gave 3.77 ns of clock latency and 3.87 ns of clock
skew at ss_100C_1v60. Release 2.0 builds the trees afresh, so we measured
where that latency comes from and shortened what the tree settings allow.
Every run below starts from the same placement, the one-pass build of
release 2.0's RTL with the flow of commit 0f77964, and rebuilds the trees
from ``make cts``. Settings were compared at global routing, with
``make clock-tree-report`` on the global-route estimate and the functional
timing at the same stage (``scan_en`` held low). The baseline and the
chosen setting were then routed (``make final``) and judged by
``signoff run signoff/asrc.toml --only parasitics,slack,clocks,electrical``,
``make check-clock-slew`` and ``make check-power`` on that layout.

How the two figures arise
-------------------------

The sign-off's ``clock_latency_ns`` is the mean arrival of clk_core at all
5,357 of its registers at ss, midway between early and late. It is the same
mean that the port budgets count from, so the port delays move with it and
the ports see no cost of insertion. ``clock_skew_ns`` is the spread of the
same registers, latest less earliest. The report gives both figures
within 1 ps of the sign-off's on the same parasitics (4.010 and 3.761 ns
against 4.009 and 3.761 ns on the routed layout below).

The spread compares two groups of sinks that never meet on a path. On the
routed layout of the change below, the earliest are the always-on registers
gathered beside the root gates (the input FIFO's pointer synchronizers and
the ``cfg_phase`` toggle), three cells from the port on ``clock_free`` at
1.34 ns. The latest are the dither LFSR registers of the output stage at
5.10 ns, behind ``u_output/u_dither/u_fill_gate`` inside the output gate's
tree and 20 cells from the port.

SRAM clock pins and the clk_cfg registers behind the divider's gate are not
in the figure. The history SRAMs arrive with the array tree (4.08 to
4.33 ns) and the coefficient banks with theirs (3.21 ns). clk_cfg is a
clock of its own, with a mean of 3.37 ns and a spread of 1.42 ns.

No limit applies to the global spread, and every path between such trees is
timed with its real arrivals, so it matters only in two ways. Hold repair
pads the paths from an early tree into a late one at ff. And every path
between two trees pays the derates on the clock below their common point,
the trunk repeater at 0.92 ns. At ss a late clock path counts 1.134 times
and an early one 0.95 times, so a path from the MAC array (4.25 ns mean)
into the control tree (3.63 ns) pays about 0.6 ns of its 13.33 ns period.

What sets insertion
-------------------

The clk_core latency builds up along the trunk and then in each tree. The
rows below are from the baseline's routed layout at ss.

.. list-table::
   :header-rows: 1

   * - Part
     - Arrival at its end (ns)
     - Cells
   * - Port, port wire and entry buffer
     - about 0.5
     - 1
   * - Trunk down the corridor to the repeater, and the branches to the gates
     - 0.93
     - 1
   * - Root gate (``sdlclkp_4``)
     - 1.37 to 1.49
     - 1
   * - MAC array tree, 2,885 registers and the eight history SRAMs
     - 4.08 to 4.84 (mean 4.50)
     - 781, 15 levels
   * - Output tree, 669 registers
     - 3.88 to 5.09 (mean 4.42)
     - 165, 10 to 16 levels
   * - Control tree, 928 registers
     - 2.41 to 4.05 (mean 3.66)
     - 235, 3 to 9 levels

The trunk is set by the floorplan: the clk_core pin is on the north edge and
the root gates at the centre of the channel, 1.05 mm below it, and one
repeater is the fewest that keeps the gates' clock edges under 0.40 ns.
The array tree sets the mean, because it holds 54% of the registers and is
the deepest. The tree builder puts its 534 leaf clusters under a binary
tree with repeaters, so every one of its paths has 15 cells below the gate,
whatever its distance. A register 50 um from where the tree first reaches
it still passes eight more cells, about 2 ns, to be balanced with the far
corners of the array. At the leaves, the cluster diameter of 60 um held
each cluster to 5.4 registers on average, well below the cluster size of
12.

Settings tried
--------------

Each row is a tree built on the same placement, read at global routing. The
array tree's latency is the one that the tree builder prints, measured
from the gate, and the rest comes from ``make clock-tree-report`` and the
functional timing on the global-route estimate.

.. list-table::
   :header-rows: 1

   * - Setting
     - Array leaves, levels
     - Array tree (ns)
     - clk_core mean, ss (ns)
     - Clock pin at tt (ps)
     - Setup ss / hold ff (ns)
     - Port-skew cells
   * - Baseline: clusters of 12 within 60 um, buffers 300 um apart
     - 534, 15
     - 2.87 to 3.24
     - 4.341
     - 143
     - +0.03 / +0.12
     - 224
   * - Buffers 500 um apart
     - 534, 15
     - 3.17 to 3.44
     - 4.622
     - 149
     - not timed
     - 266
   * - Clusters within 120 um
     - 303, 14
     - 2.69 to 2.98
     - 4.187
     - 142
     - +0.16 / +0.14
     - 121
   * - Clusters within 150 um
     - 288, 16
     - 3.12 to 3.42
     - 4.574
     - 147
     - -0.06 / -0.06
     - 254
   * - Clusters within 120 um, with a skew bound of 0.8 ns in place of 0.4
     - 303, 14
     - 2.69 to 2.98
     - 4.187
     - 142
     - +0.16 / +0.14
     - 121
   * - Clusters of 16 within 120 um
     - 257, 15
     - 2.65 to 2.99
     - 4.281
     - 163
     - -0.12 / +0.10
     - 149
   * - Clusters of 20 within 120 um
     - 228, 15
     - 2.49 to 2.76
     - 3.964
     - 158
     - +0.19 / +0.12
     - 78
   * - Clusters of 20 within 160 um
     - 211, 12
     - 2.39 to 2.65
     - 3.941
     - 170
     - +0.21 / +0.13
     - 58
   * - Clusters of 20 within 120 um, leaves ``clkinv_16`` only
     - 229, 13
     - 2.54 to 3.00
     - 4.202
     - 159
     - -0.05 / +0.04
     - 97
   * - Clusters of 20 within 120 um, register edges aimed at 0.16 ns
     - not read
     - 3.42 to 3.70
     - 4.657
     - 164
     - -0.21 / +0.13
     - 209

Fewer leaves took levels off the array tree, as expected, but the level
count does not follow the leaf count step by step (clusters of 16 and of 20
within 120 um kept 15 levels, and 288 leaves within 150 um made 16), and the repair behind the tree moves setup
by a few tenths either way. Longer buffer spans and a looser skew bound gave
no shorter tree; the skew bound does not bind at all. Aiming the register
edges lower made every level slower.

The change
----------

``CTS_CLUSTER_DIAMETER`` goes from 60 to 120 um in ``flow/config_cts.mk``,
with the cluster size kept at 12. It is the one setting that shortened the
trees and held every other figure at or better than the baseline. Both
layouts were routed, and the sign-off read them:

.. code-block:: text

    baseline  port_skew/func/ss_100C_1v60/clk_core 0.31047 ns (at most 0.5), u_output/out_data[14]$_DFFE_PP_/CLK at 3.88, mean 4.19
    120 um    port_skew/func/ss_100C_1v60/clk_core 0.22743 ns (at most 0.5), u_output/held_data[14][7]$_DFFE_PP_/CLK at 3.782, mean 4.009
    baseline  slew/func/tt_025C_1v80 127.09 ps (at most 150), u_clocks/cfg_phase$_DFF_P_/CLK; 0 of 6007 pins over
    120 um    slew/func/tt_025C_1v80 130.93 ps (at most 150), u_clocks/cfg_phase$_DFF_P_/CLK; 0 of 6007 pins over

.. list-table::
   :header-rows: 1

   * - Figure (routed layout)
     - Baseline
     - Clusters within 120 um
     - Target
   * - clk_core mean arrival, ss / tt / ff (ns)
     - 4.190 / 2.243 / 1.510
     - 4.009 / 2.140 / 1.440
     -
   * - clk_core spread, ss (ns)
     - 3.730
     - 3.761
     -
   * - Array tree, ss: mean arrival, cells, capacitance
     - 4.502 ns, 781, 35.5 pF
     - 4.254 ns, 459, 28.0 pF
     -
   * - Port skew of clk_core, ss (sign-off)
     - 0.310 ns
     - 0.227 ns
     - at most 0.45 ns
   * - Cells of the port-skew step (clk_core)
     - 224 on 84 groups
     - 121 on 38 groups
     -
   * - Clock pin at tt (sign-off)
     - 127.1 ps
     - 130.9 ps
     - at most 140 ps
   * - Clock-network pins over 0.40 ns, ss, tt and ff
     - 0 of 9,291 (slowest 0.359 ns)
     - 0 of 8,127 (slowest 0.331 ns)
     - 0
   * - Setup, func, ss (sign-off)
     - +0.249 ns
     - +0.684 ns
     - at least 0
   * - Hold, func, ff (sign-off)
     - +0.135 ns
     - +0.087 ns
     - at least 0
   * - Setup, shift, ss (sign-off)
     - +5.125 ns
     - +5.270 ns
     - at least 0
   * - Ungated capacitance of the free branch, ss
     - 0.234 pF, 22 cells
     - 0.227 pF, 20 cells
     - no growth
   * - Idle and full-load standard-cell power (``make check-power``)
     - 0.726 and 5.413 mW (13.4%)
     - 0.692 and 4.884 mW (14.2%)
     - at most 15% (13% aim)
   * - Idle power of the clk_core trunk, ungated tree and gated trees
     - 149.4, 62.4 and 148.7 uW
     - 147.7, 59.1 and 129.4 uW
     - no growth

The mean fell by 0.18 ns at ss. The array tree lost a level and 322 cells,
the port-skew step needs half its delay cells, since the early port
registers have less to wait for, and the free branch lost two of those
cells. Clock power at full load fell from 2.024 to 1.551 mW, and idle power
fell by 34 uW, with the trunk and the ungated tree a little lower too. The
idle share rose from 13.4% to 14.2% all the same, because full load fell
more than idle. Both layouts miss the 13% closure aim, and the margin to
the 15% limit shrinks from 1.6 to 0.8 points. The worst hold path at ff is now
``u_control/u_multiplier/product_high[17]`` into
``u_control/u_ratio/u_divider/divisor_held[37]`` at +0.087 ns, inside the
control tree; the next is at +0.143 ns.

What limits it
--------------

- The trunk and the root gate take 1.4 to 1.5 ns before any tree starts.
  The pin and the gates are placed by the frozen floorplan.
- The tree builder's topology. Its depth follows the number of leaf
  clusters, and it balances every path of a tree to the same depth, so the
  far corners of the array set the latency of every register in it. None
  of its options that we tried changed that (buffer span, skew bound, slew
  aim).
- The clock-pin edge at tt. Clusters of 20 took the mean to 3.94 to
  3.96 ns, another 0.23 ns, but read 158 to 170 ps at global routing
  against 142 ps for the chosen setting, over the 140 ps closure margin.
  The far leaf of the coefficient gate's tree that set it (a ``clkinv_8``
  driving 16 interpolator registers 250 um away) is where the rows beside
  the registers were full.
- Nested gates. The output tree pads its branches to the dither fill gate,
  whose own tree then adds four levels, so the latest registers of the
  design (5.10 ns) sit there. They are on no port path.

Not checked
-----------

Only the parasitics, slack, clocks and electrical checks of the sign-off
ran, on both layouts. DRC, LVS, antennas, routing, IR drop, scan shift and
the other project checks were not run on the routed layout of this change,
and the clock-route report was not run. The spare cells of placement were
not in these runs, so the trees behind the idle-closed gates will have about
50 more sinks. The comparison rests on one placement, and the runs between
the settings show that the repair behind the tree moves setup by up to
0.3 ns on its own, so the small differences in that column are not
significant. The SRAM paths are timed on their typical view and are
estimates.
