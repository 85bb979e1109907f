# Fulda-ASRC

Fulda-ASRC is a 16-channel asynchronous sample-rate converter for a broadcast
audio-video sync chip. It takes 24-bit samples from a serial-port
deserializer on its own clock, stamps them with core time, and resamples them
to an output frame rate that is locked to the house video reference and to
PTP time, with a second-order ratio loop, a slewed phase loop, a 64-tap
32-phase polyphase filter with interpolated coefficients, eight MAC lanes and
TPDF dither. Every output frame carries its presentation time. The block is
`asrc` on sky130hd at 75 MHz, about 28,000 standard cells plus ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, on a 3,278 x 2,195 um die, built to
the long-life grade (8% aging derate, 0.75 ns data and 0.40 ns clock
transitions, root clock nets on met3 and met4 at double width).

![Routed layout](runs/asrc_routed.png)

**Status: not signed off.** The second whole sign-off, on route-8 of the
idle-power RTL, leaves one real miss, the port-register skew, which stands
in `signoff/pending` with the idle power and the root clock wires. The block
is not yet at RTL freeze.

## Targets and results

Figures name their run (records in `runs/`) and the commit they come from.
The second whole sign-off ran on route-8, the idle-power RTL (merge f12fb14)
with the flow of commit 208013f.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, OCV and aging derate | slack >= 0 | +0.191 ns | sign-off of route-8, 208013f |
| Hold, ff_n40C_1v95 | slack >= 0 | +0.115 ns | sign-off of route-8, 208013f |
| Scan shift setup at 25 MHz | slack >= 0 | +4.019 ns | sign-off of route-8, 208013f |
| Frame time, 16 x 64 / lanes + 16 cycles | <= 144 cycles | 143 cycles, 8 lanes | bench workload, b2da02d |
| History address to registered sample | <= 10 cycles, constant | 4 cycles, constant | bench workload, b2da02d |
| Data transition and load, long-life grade | <= 0.75 ns, Liberty loads | 0 pins over | sign-off of route-8, 208013f |
| Clock-pin transition at tt | <= 150 ps | 114 ps | sign-off of route-8, 208013f |
| Port-register skew, ss | <= 0.5 ns | 1.695 ns (open) | sign-off of route-8, 208013f |
| Root clock nets on met3/met4 at double width | 0 faults | 41 wires off (open) | `make clock-route-report`, route-8 |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.20% | sign-off of route-8, 208013f |
| Idle standard-cell power | <= 15% of full load | 20.0% on the layout (open); 12.8% on the synthesized netlist | `make check-power`, route-8 and f12fb14 |
| Flops behind clock gates | >= 85% | 99.4% on the layout | `make check-gating`, route-8 |
| Starting utilization, 1.5:1 outline | 45% | 45.0% after the first synthesis (a3c1416); 48.0% routed with taps and repair | floorplan check; sign-off of route-8, 208013f |
| DRC, LVS, routing, antennas | clean | 0 markers, clean, 0 violations, 0 | sign-off of route-8, 208013f |
| Coverage, lines and branches | >= 90% | 98.2% and 95.9% | CI function checks, b2da02d |
| Mutants, all and control logic | >= 26 of 30, >= 14 of 20 | 27 and 18 | CI function checks, b2da02d |

## What is closed and what is open

Closed: the specification and interface, the reference model and the
twelve-run testbench, the full RTL, functional setup and hold at both
corners, DRC, LVS, routing, antennas, IR drop, gate-level simulation,
coverage, mutants, the scan shift simulation through all eight chains, the
power-up check of the control outputs, and the hand-off views.

Also closed in the second round: equivalence with the synthesized netlist
and the RTL, scan-shift setup, clock-pin transition, data transition and
SRAM output load, and the first `runs/signoff.csv` row.

Open, each with its figure and cause in `signoff/pending`: the port-register
skew of clk_core (the gated trees are built one by one and not balanced
against each other), the idle power on the layout (the tree of the ungated
registers spans the die), and the root clock wires that the router tapers
near the pins. The locked limits also carry a planned size of 74,000 cells,
twice the requirements' 37,000; this stands as an open item of its own. RTL
freeze is not declared.

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks, the
flow through global placement with its constraint, macro, supply, floorplan
and scan checks, an equivalence proof of that netlist against the RTL, and
the early sign-off of the placed design. `.ci/run` installs what it needs and
calls it. `make signoff` rebuilds the block from a clean checkout to GDS and
runs the whole sign-off and the project's own checks (`make checks`);
`make handoff` writes the GDS, LEF, Liberty for each corner, netlists, SPEF
and SDC of the routed block to `build/handoff/`. Results go to `build/`,
which may be a link to a cache folder.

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
| `flow/` | floorplan, macros, pins, grid, scan, clock tree, routing and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tools/` | tool layer and its README |
| `tests/cases/` | the coefficient table and its generator |
