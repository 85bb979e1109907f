# Fulda-ASRC

Fulda-ASRC is a 16-channel asynchronous sample-rate converter for a broadcast
audio-video sync chip. It takes 24-bit samples from a serial-port deserializer
on its own clock, stamps them with core time, and resamples them to an output
frame rate that is locked to the house video reference and to PTP time, with a
second-order ratio loop, a slewed phase loop, a 64-tap 32-phase polyphase
filter with interpolated coefficients, eight MAC lanes and TPDF dither. Every
output frame carries its presentation time. The block is `asrc` on sky130hd at
75 MHz, about 28,000 standard cells plus ten sky130_sram_2kbyte_1rw1r_32x512_8
macros (eight history SRAMs along the north and south edges, four on each, and
the two coefficient banks between them at the west end), on a 3,289.92 x
2,200.48 um die, built to the long-life grade (8% aging derate, 0.75 ns data
and 0.40 ns clock transitions, root clock nets on met3 and met4 at double
width).

![Routed layout](runs/asrc_routed.png)

**Status: not signed off to every target.** The whole sign-off of the release
build of 1.1 ended `SIGNOFF PASS asrc: 29 passed`, and `signoff run
signoff/asrc.toml --release` on the same build ended `SIGNOFF PASS asrc: 30
passed; not applicable: frozen, rebuilt, levels, faults`. Those release bars
judge the sign-off's own checks; the project's rows in `signoff/pending` are
not judged by that command. Every project check passes (`make -k checks`),
idle power among them at 13.4% of full load against 15%. Two items stay open
in `signoff/pending`: the clock-route report finds 3 single-width pin-access
pieces of 1.02 to 1.16 um on the 18 root clock nets (release 1.0 had 2), so
`make signoff` exits non-zero on it; and the grade's 0.40 ns clock-network
transition, which the project's own check (`make check-clock-slew`) meets at
every corner, is not judged by the sign-off's electrical check (a `tool:`
row).

## Targets and results

Every figure below comes from one clean build of release 1.1: a fresh clone
of commit 216fea5 with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record` (recorded in `runs/signoff.csv`), then `make
handoff`. Its routed DEF equals that of route-41 byte for byte.

| Target | Limit | Measured |
|---|---|---|
| clk_core setup, ss_100C_1v60, OCV and aging derate | slack >= 0 | +0.568 ns |
| Hold, all corners | slack >= 0 | +0.135 ns at ff_n40C_1v95 |
| Scan shift setup at 25 MHz | slack >= 0 | +4.565 ns |
| Frame time, 16 x 64 / lanes + 16 cycles | <= 144 cycles | 143 cycles, 8 lanes |
| Data transition and load, long-life grade | <= 0.75 ns, Liberty loads | 0 pins over |
| Clock-pin transition at tt (closure margin 140 ps) | <= 150 ps | 127.1 ps |
| Port-register skew of clk_core at ss (closure margin 0.45 ns) | <= 0.5 ns | 0.186 ns, 710 port registers |
| Clock-network transition, long-life grade (`make check-clock-slew`) | <= 0.40 ns | 0 of 8,957 pins over at ss, tt and ff, slowest 0.357 ns at ss |
| Root clock nets on met3/met4 at double width (`make clock-route-report`) | 0 faults | 3 faults (open) |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% VDD, 0.191% VSS |
| Idle standard-cell power (`make check-power`, closure aim 13%) | <= 15% of full load | 13.4% (0.692 against 5.167 mW) |
| Flops behind clock gates (`make check-gating`) | >= 85% | 99.4% |
| Synthesized size | <= 55,500 cells (1.5 x 37,000) | 28,379, buffers and ties aside |
| Die outline of the freeze | <= 7,239,404 um2 | 7,239,404 um2 (3,289.92 x 2,200.48 um) |
| Pins against release 1.0's abstract (`make handoff-check`) | every pin equal | 354 of 354 signal pins equal in layer and shape |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 |
| Coverage, lines and branches | >= 90% | 98.7% and 97.9% (98.4% and 95.7% by the sign-off's own bench) |
| Mutants, all and control logic | >= 85%, >= 70% | 27 of 30, 20 of 20 |
| Equivalence, crossings, gate-level simulation | pass | pass (6, 6 and 24 items) |
| Port function against release 1.0 (`make check-port-trace`) | identical | 12 of 12 bench runs identical at every port |

## Changes from release 1.0

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Idle standard-cell power | 17.5% (0.949 / 5.420 mW) | 13.4% (0.692 / 5.167 mW) |
| Local clock gates | 6 | 10: presentation and position behind the control gate, beat and output time behind the output gate |
| Core time to its takers | selected inside each taker | a kept isolation unit beside the frame timer |
| Root clock gates | 100 um apart, any row | 50 um apart, rows of the flipped orientation |
| Always-on flops in scan | stitched by placement | one segment at the head of chain 4 |
| Pins | placed by the placer within each edge | fixed from release 1.0's table, checked at hand-off |
| Setup at ss, hold at ff | +0.350, +0.137 ns | +0.568, +0.135 ns |
| Port skew, clock pins at tt | 0.222 ns, 100.8 ps | 0.186 ns, 127.1 ps |
| Slowest clock-network pin at ss | 0.370 ns | 0.357 ns |
| Clock-route faults | 2 | 3 |
| Synthesized cells | 28,217 | 28,434 |
| Static IR drop, VDD and VSS | 0.193%, 0.191% | 0.193%, 0.191% |
| DRC, LVS | 0, clean | 0, clean |
| Coverage, lines and branches | 98.4%, 96.3% | 98.7%, 97.9% |
| Mutants, all and control logic | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Tests | twelve bench runs | the same twelve, an idle bench of seven runs, a port-trace comparison with 1.0 |

The run record *Route-37 to route-41: idle power under 15% for release 1.1*
(`runs/2026-12-21_idle_power_release_1_1.rst`) gives each change with the
power breakdown before and after it, the tries that were not kept, and the
next step for the free trunk. The review of the idle change is in *Fulda-ASRC
design review*.

## What is closed and what is open

Closed: every target in the table above but the clock-route report, idle
power among them since this release; the specification, interface,
reference model and the twelve-run testbench, now with an idle bench of
seven runs and a port-trace comparison that finds the ports of every bench
run equal to release 1.0's; the RTL of release 1.1 with the review of its
idle change; the hand-off views with release 1.0's pins. Open, each with
its figure and cause in `signoff/pending`:

- The clock-route report: 3 pin-access pieces over its 1.0 um allowance,
  at a port-skew delay cell and the clk_ain synchronizers' buffer (1.02 um
  of met2) and at the configuration clock gate's output (1.16 um of met1),
  where the root rule's double spacing keeps the via off the nearer met3
  tracks. The root gates themselves, now in flipped rows, have had no fault
  since route-38; the count moved between 1 and 3 with the placement over
  route-37 to route-42, and route-38, with 1, had clock-network pins over
  0.40 ns. This is one more than release 1.0.
- Clock-network transitions, a row that starts with `tool:`: the sign-off's
  electrical check (signoff 1.6d, run again on this build) holds the pins
  of a propagated clock tree to the data limit and names no clock-network
  pin, so `make check-clock-slew` stands in. It passes.

Weaknesses left listed:

- The free clk_core trunk from the north-edge entry to the root gates still
  runs in idle (0.138 mW). Gating it at the entry is the next step for idle
  power; its estimate and cost are in the run record.
- Interface cases that no bench run covers, listed in *Fulda-ASRC
  interface*, Where requests meet, and in *Fulda-ASRC design review*. The
  idle bench runs on the RTL only; the sign-off runs extra benches for
  coverage and mutants, not on netlists or at a release.
- The lock count behind `STATUS.locked` is cleared at once by `rst_core_n`,
  while the configuration slave can still read it for two cycles.
- The hand-off models read the reset ports up to 3.4 ns better than flat
  timing; the integration notes say to take flat timing for them.
- The shift SDC keeps clk_ain and clk_core as unrelated tester clocks, and
  paths through the SRAMs are estimates, since their views are typical only.
- Clock-network transitions are judged by the project's own check only.
- Three mutants survive the sign-off's bench (20, 21, 24): the idle SRAM
  watch (`make check-idle-srams`) catches 21 and 24, and 20 is proved equal
  to the design (`make check-mutant-proof`); both run outside the sign-off,
  which still counts them.

## Release 1.1

Release 1.1 is the commit that carries this README. Its RTL, constraints
and flow are those of commit 216fea5, from which the release build was
made; later commits add records and documents. It keeps every pin of
release 1.0, so a chip routed to 1.0's abstract takes 1.1 unchanged. The
block is released with the open items above.

To rebuild it, from a fresh clone with an empty `build/`:

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The first builds the block from the RTL to GDS (about 15 minutes with the
flow's four threads), runs the whole sign-off (about an hour with four
jobs) and the project's checks; the second writes and checks the hand-off
views, the pins against release 1.0's table among them. The layout repeats
exactly at the flow's fixed thread count.

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks (the
idle bench of `tests/` among the benches), the flow through global
placement with its constraint, macro, supply, floorplan and scan checks, an
equivalence proof of that netlist against the RTL, and the early sign-off of
the placed design. `.ci/run` installs what it needs and calls it.

`make signoff` builds the block to GDS, runs the whole sign-off and then
every project check (`make -k checks`: scan shift through all eight chains,
power-up without unknown control outputs, clock-gating share, idle power on
extracted parasitics, feed points, the idle SRAM watch, the mutant proof,
and the port-trace comparison with release 1.0's RTL), the clock-route
report, the clock-network transition check, the power breakdown and the
scan-enable timing. It exits non-zero while any of these fails. `make
handoff` then writes the hand-off views to `build/handoff/` and checks them
(see *Fulda-ASRC integration notes*). Results go to `build/`, which may be a
link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, the
OpenROAD flow scripts, OpenROAD and OpenSTA, KLayout, Magic, Netgen,
Verilator, Yosys and the sky130A kit. The synthesis, layout, simulation and
equivalence tools, and which step each runs, are listed in `tools/README.rst`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL, reference model and SRAM model, testbench |
| `constraints/` | functional and scan-shift SDC |
| `flow/` | floorplan, macros, pin table, grid, scan, clock entry, port skew, routing, routed repair and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle bench, port-trace check, idle SRAM watch, mutant proof |
