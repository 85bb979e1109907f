# Fulda-ASRC

Fulda-ASRC is a 16-channel asynchronous sample-rate converter for a broadcast
audio-video sync chip. It takes 24-bit samples from a serial-port
deserializer on its own clock, stamps them with core time, and resamples them
to an output frame rate that is locked to the house video reference and to
PTP time, with a second-order ratio loop, a slewed phase loop, a 64-tap
32-phase polyphase filter with interpolated coefficients, eight MAC lanes and
TPDF dither. Every output frame carries its presentation time. The block is
`asrc` on sky130hd at 75 MHz, about 28,000 standard cells plus ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, on a 3,289.92 x 2,200.48 um die,
built to the long-life grade (8% aging derate, 0.75 ns data and 0.40 ns clock
transitions, root clock nets on met3 and met4 at double width).

![Routed layout](runs/asrc_routed.png)

**Status: not signed off.** The third whole sign-off, on route-21 (flow of
commit 8f2cd1c), ended SIGNOFF FAIL on the clocks check alone: 28 checks
passed, among them setup, hold, DRC, LVS, IR drop, equivalence and gate-level
simulation. The port-register skew fell from 1.695 ns (route-8) to 0.545 ns,
with one register of 710 over the 0.5 ns limit, and one clock pin of 6,007 is
at 152 ps against 150 ps; both are scan-chain ends that the port-skew step
moved behind a buffer far from them. After the run the port-skew row of
`signoff/pending` was renewed and a row for the clock-pin transition added; a
run of the clocks check alone then read both as open. Idle power and the clock-route report stay open too. RTL
freeze is declared (below).

## RTL freeze

The RTL, the reference model and the testbench are frozen at commit
c89c085, the last change to `rtl/`. The die of the freeze is
3,289.92 x 2,200.48 um with a core of 3,269.68 x 2,178.72 um: 1.5:1 at 45%
utilization for the 28,217 cells of the synthesized netlist, every flop at its
scan twin's area, plus the ten SRAMs (`scripts/floorplan_size.py`,
*Fulda-ASRC specification*, Floorplan). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures name their run (records in `runs/`) and the commit they come from.
The third whole sign-off ran on route-21: the frozen RTL with the flow of
commit 8f2cd1c. Route-8 is the second whole sign-off, of the previous round.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, OCV and aging derate | slack >= 0 | +0.187 ns | sign-off of route-21, 8f2cd1c |
| Hold, all corners | slack >= 0 | +0.143 ns at ff_n40C_1v95 | sign-off of route-21, 8f2cd1c |
| Scan shift setup at 25 MHz | slack >= 0 | +4.940 ns | sign-off of route-21, 8f2cd1c |
| Frame time, 16 x 64 / lanes + 16 cycles | <= 144 cycles | 143 cycles, 8 lanes | bench workload, b2da02d |
| History address to registered sample | <= 10 cycles, constant | 4 cycles, constant | bench workload, b2da02d |
| Data transition and load, long-life grade | <= 0.75 ns, Liberty loads | 0 pins over | sign-off of route-21, 8f2cd1c |
| Clock-pin transition at tt | <= 150 ps | 152.1 ps at one pin (open) | sign-off of route-21, 8f2cd1c |
| Port-register skew, ss | <= 0.5 ns | 0.545 ns, one register of 710 (open; 1.695 ns in route-8) | sign-off of route-21, 8f2cd1c |
| Root clock nets on met3/met4 at double width | 0 faults | 4 faults, 1.2 to 4.8 um of single width at two pins (open; 41 in route-8) | `make clock-route-report`, route-21 |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.19% | sign-off of route-21, 8f2cd1c |
| Idle standard-cell power | <= 15% of full load | 20.3% on the layout (open) | `make check-power`, route-21 |
| Flops behind clock gates | >= 85% | 99.4% on the layout | `make check-gating`, route-21 |
| Starting utilization, 1.5:1 outline | 45% | 45.0% for the netlist of the freeze; 48.0% routed with taps and repair | `scripts/floorplan_size.py`; route-21 |
| DRC, LVS, routing, antennas | clean | 0 markers, clean, 0 violations, 0 | sign-off of route-21, 8f2cd1c |
| Coverage, lines and branches | >= 90% | 98.2% and 95.9% | sign-off of route-21, 8f2cd1c |
| Mutants, all and control logic | >= 26 of 30, >= 14 of 20 | 27 and 18 | sign-off of route-21, 8f2cd1c |

## What is closed and what is open

Closed: the specification and interface, the reference model and the
twelve-run testbench, the full RTL and its freeze, functional setup and hold
at every corner, scan-shift timing, equivalence with the synthesized netlist
and the RTL, DRC, LVS, routing, antennas, IR drop, gate-level simulation,
coverage, mutants, data transition and load, the scan shift simulation
through all eight chains, the power-up check of the control outputs, the
clock-gating share, the feed-point check and the hand-off views (written
again from route-21 by `make handoff`, whose port check passed 9 of 9).

Closed in this round: the port skew of the gated trees (1.695 ns to 0.545 ns,
`flow/port_skew.tcl`), the root clock wires taken to met1 and met2 by the
router (41 faults to 4), and a repair on the routed design
(`flow/eco.tcl`) that met setup and every limit.

Open, each with its figure and cause in `signoff/pending`: one port register
over the skew limit and one clock pin over the transition limit, both behind
taps of the port-skew step placed halfway to far scan-chain ends; idle power
(the ungated tree, the frame timer's low count and the port-skew delay cells
of the reference-pulse registers); the clock-route report's remaining faults,
and where the router narrows a root wire at a pin.

Weaknesses left listed: five mutants survive the bench in the sign-off of
route-21 (three of the sample of all logic, two of the control sample): an
interpolator sum bit, `frame_pass` held at 1 in the top level, one history
SRAM's chip select held active, `first_slot` inverted in the output stage's
frame take, and bit 12 of the idle frame counter held at 0, which the bench's
idle runs do not reach. The bench was not extended for them in this round.

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks, the
flow through global placement with its constraint, macro, supply, floorplan
and scan checks, an equivalence proof of that netlist against the RTL, and
the early sign-off of the placed design. `.ci/run` installs what it needs and
calls it. `make signoff` rebuilds the block from a clean checkout to GDS and
runs the whole sign-off and the project's own checks (`make checks`: scan
shift, power-up, clock gating, idle power, feed points, and the clock-route
report with its fault case); `make handoff` writes the GDS, LEF, Liberty for
each corner, netlists, SPEF and SDC of the routed block to `build/handoff/`.
Results go to `build/`, which may be a link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, the
OpenROAD flow scripts, OpenROAD, KLayout, Magic, Netgen, Verilator and the
sky130A kit. The synthesis, layout, simulation and equivalence tools, and
which step each runs, are listed in `tools/README.rst`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL, reference model and SRAM model, testbench |
| `constraints/` | functional and scan-shift SDC |
| `flow/` | floorplan, macros, pins, grid, scan, clock tree, port skew, routing, routed repair and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tools/` | tool layer and its README |
| `tests/cases/` | the coefficient table and its generator |
