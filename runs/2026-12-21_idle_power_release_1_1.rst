Route-37 to route-41: idle power under 15% for release 1.1
==========================================================

Release 1.0 drew 0.949 mW of standard-cell power in the idle window of the
bench against 5.420 mW at full load, 17.5% against the specification's 15%.
Its power breakdown (``make power-breakdown`` on the release build) put most
of the idle power in four places: the gated trees and registers (0.357 mW,
0.248 mW of it behind the control and output root gates, which open for
4.3% and 9.2% of idle cycles because the frame sequence and the slot walk
run in every frame); the free trunk from the north-edge clock entry to the
root gates (0.168 mW); the fan-out of the always-on registers, most of it
the frame timer's low count (0.149 mW); and the always-on registers with
their tree (0.163 mW).

Every figure below comes from ``make check-power`` and ``make
power-breakdown`` on the routed netlist of the run with typical parasitics
extracted from its DEF, with the measurement of release 1.0 unchanged
(``scripts/check_power.py``, its window and corner). Timing figures come from
``signoff run --only slack,electrical,clocks`` on the run's routed DEF.

Changes
-------

RTL (commit c749365, reviewed before it was written, the review being in
*Fulda-ASRC design review*, Review of the idle change; and a91e046, below):

* four local clock gates: behind the control gate, a presentation gate for
  the stamp, the time sum and the frame time, which load in four steps of
  the sequence, and a position gate for the read position, the frame
  position and the frame count, which load at the tick, the frame check and
  a recentre; behind the output gate, a beat gate for the output word and
  an output time gate for the frame's presentation time. About 380
  registers no longer see the 67 and 144 edges of the sequence and the slot
  walk in each frame.
* an isolation unit beside the frame timer, which synthesis keeps as a unit
  of its own, hands the core time to the t_n subtractors, the input stamps
  and the reference captures only while they may load it. Without it,
  synthesis had merged the selection into the takers' arithmetic, so the
  low count's nets ran to about 30 gates each over the controller.
* route-37 keyed the reference copy on the edge term of ``ref_pulse``. That
  term also wakes the reference gate, and with the 32 selections on it that
  path kept only 0.012 ns of setup slack at ss. From route-39 on, the copy
  follows ``ref_pulse`` itself (a91e046; reverted in a7a4606 while route-38
  was to be released, and applied again in 9b51cf3 for route-41).

Layout:

* the clk_cfg toggle's enable logic is placed with the toggle between its
  two gates. Placed by its other logic, the OR with the joint reset stood
  280 um west, and that net drew 49 uW in idle in release 1.0;
* a clkbuf_8 in place of the clkbuf_16 that drives the ungated registers
  (32 uW in release 1.0, most of it the cell's own);
* the root gates 50 um apart instead of 100 um, each in a row of the
  flipped orientation (route-38 on). The repeater's branches to the gates
  went from 740 um of root-rule wire to 361 um;
* the always-on flops form one scan segment at the head of the chain of
  their stripe (route-39 on). Stitched by their first placement, the
  toggle's scan output ran to a stamp register with three hold buffers and a
  slew buffer, 34 uW in idle on route-37;
* the outputs of the low count and the toggle keep no repair buffer
  (route-39 on). A clkbuf_8 hold buffer at the lowest bit drew 11 uW on
  route-37;
* route-41: the input FIFO's synchronizers follow the toggle in the scan
  segment, and the routed repair keeps 0.3 ns of setup margin.

Every signal pin is now fixed at its release 1.0 position from a table
(``flow/pins_release_1_0.tsv``), so the runs differ from release 1.0 in
their cells and wires, not at their pins.

Results
-------

.. list-table:: Idle power by group, uW (make power-breakdown; leakage, 0.177 mW, and the SRAMs aside)
   :header-rows: 1

   * - Group
     - 1.0
     - route-37
     - route-38
     - route-39
     - route-41
   * - clk_core gated trees
     - 203.5
     - 148.9
     - 159.0
     - 152.1
     - 141.7
   * - trunk to the root gates
     - 168.0
     - 151.1
     - 135.7
     - 144.1
     - 137.8
   * - gated registers
     - 152.9
     - 79.3
     - 77.9
     - 78.9
     - 78.7
   * - fan-out of the always-on registers
     - 148.9
     - 114.0
     - 85.7
     - 62.0
     - 60.1
   * - always-on registers and their tree
     - 163.3
     - 171.3
     - 166.7
     - 171.9
     - 169.3
   * - root gates, clk_ain, other logic
     - 111.7
     - 109.9
     - 109.4
     - 105.9
     - 104.1
   * - idle standard-cell power, mW
     - 0.949
     - 0.775
     - 0.735
     - 0.715
     - 0.692
   * - full load, mW
     - 5.420
     - 5.317
     - 5.438
     - 5.236
     - 5.167
   * - ratio
     - 17.5%
     - 14.6%
     - 13.5%
     - 13.7%
     - 13.4%

The local gates also lower full load, from 5.420 mW to 5.17 to 5.44 mW,
and full load moves by up to 4% between layouts of the same RTL, which
moves the ratio by about half a point. The idle figure fell in every round.
Route-40 is route-39 again (see below).

.. list-table:: Timing and clock figures
   :header-rows: 1

   * - Run
     - Setup ss
     - Hold ff
     - Port skew
     - Clock pins tt
     - Clock-route faults
   * - release 1.0
     - +0.350
     - +0.137
     - 0.222
     - 100.8 ps
     - 2
   * - route-37
     - +0.012
     - +0.124
     - 0.269
     - 135.5 ps
     - 3
   * - route-38
     - +0.302
     - +0.142
     - 0.159
     - 123.9 ps
     - 1
   * - route-39
     - -0.143
     - -0.986 (-2.535 at ss)
     - 0.165
     - 134.6 ps
     - 2
   * - route-41
     - +0.568
     - +0.135
     - 0.186
     - 127.1 ps
     - 3

Misses and tries that were not kept
-----------------------------------

Route-39 missed hold on one scan path, by 2.535 ns at ss and 0.986 ns at ff
in both modes: the always-on scan segment put the clk_cfg toggle, whose
output keeps no repair buffer, in front of a reset synchronizer that the
port-skew step delays to the mean clock arrival, about 2.5 ns later. Route-41 puts the input FIFO's synchronizers,
which hang on the toggle's own clock net, behind it. Route-39 also missed
setup by 0.143 ns from ``out_ready`` to the output stage's take flag, where
the routed repair's own extraction had read +0.11 ns; route-41 gives that
repair 0.3 ns of margin instead of 0.1 ns.

Route-40 moved every sink of a root clock net that stood in an unflipped
row into a flipped one before the last legalization (17 cells), to take the
clock-route report's met2 steps away at all of them. The legalizer put
every one of them back, and the routed DEF came out byte for byte that of
route-39. The step was not kept.

Route-42 is the flow of route-38 with the RTL of route-39 (the reference
copy keyed on ``ref_pulse``), to see whether route-38's single clock-route
fault came from the flow or from its placement. It had 3.

Which layout the release takes
------------------------------

Route-38 had the fewest clock-route faults, but ``make check-clock-slew``
on its sign-off parasitics found 5 clock-network pins over the grade's
0.40 ns at ss (worst 0.409 ns, at port-skew delay cells and one tree net).
Route-41 has none at any corner (worst at ss under 0.40 ns), the best setup
slack and the lowest idle power of the runs, and its clock-route report has
3 faults, one more than release 1.0. Release 1.1 is built from route-41.
The release build, a fresh clone of commit 216fea5 with an empty build
folder, gave route-41's routed DEF byte for byte, and its whole sign-off
ended ``SIGNOFF PASS asrc: 29 passed``, with every project check passing
(excerpt in ``runs/2026-12-21_release_1_1_signoff.txt``). ``make signoff``
exits non-zero on the clock-route report alone.

.. code-block:: text

    route-38 ss_100C_1v60: clock-network pins: 9497, over 0.40 ns: 5
    route-41 ss_100C_1v60: clock-network pins: 8957, over 0.40 ns: 0

The clock-route faults are single-width pieces of 1.02 to 2.04 um where the
router reaches a sink's li1 pin on a root net from a met3 track 1.5 to 3
pitches away, because the root rule's double spacing keeps it off the nearer
tracks beside other met3 wires. With the root gates in flipped rows the
gates' clock pins took 0.17 um steps on route-38 to route-41, but one gate
in a flipped row had a 1.02 um step on route-42, and the other faults fall
at whatever sinks the placement puts among met3 wires: port-skew delay
cells, the ungated registers, the clk_ain and configuration clock buffers.

.. list-table:: Clock-route faults by run and sink
   :header-rows: 1

   * - Run
     - Faults
     - Sinks
   * - release 1.0
     - 2
     - two root gates in unflipped rows (met2, 1.02 um)
   * - route-37
     - 3
     - the net from the repeater to the root gates (2.04 um), a root gate's
       output net and the configuration clock's buffer net (1.36 um each)
   * - route-38
     - 1
     - the trunk repeater's input (1.70 um)
   * - route-39
     - 2
     - a port-skew delay cell, the configuration activity gate (1.02 um)
   * - route-41
     - 3
     - a port-skew delay cell, the clk_ain sync buffer (1.02 um on met2),
       the configuration gate's output (1.16 um on met1)
   * - route-42
     - 3
     - a port-skew delay cell, an input FIFO synchronizer (2.04 um), the
       input gate (1.02 um)

Not tried
---------

The free trunk still runs in idle, 0.14 mW on route-41. Gating it at the
entry needs one gate at the clock entry opened by the OR of the six root
enables, with the always-on registers, the frame timer and both clk_cfg
gates moved beside the entry. The north history SRAMs leave only the 40 um
channel at the entry, so that set would stand at the channel's south end,
about 450 um from the pin, and the clk_cfg clocks would run about 650 um
further to their registers. On the figures of route-39 that saves about
0.09 mW. It changes the clock structure that the port-skew step and the
tree settings were built for, and was left for a later release.

The clock-route faults were not taken further than the flipped rows of the
root gates and route-40. A stage that rips up a faulting sink's neighbours
on met3 and routes the root net first may free the nearer track; it was not
tried.
