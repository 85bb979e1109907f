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

<img src="runs/asrc_units.png" width="600" alt="The block with its standard cells coloured by unit and its SRAMs named by role">

**Status: signed off to every target, with one sign-off item judged by the
project's own check.** Release 1.2 is a metal-only ECO of release 1.1 at the
root clock nets. The whole sign-off of its release build ended `SIGNOFF
PASS asrc: 30 passed`, the frozen check among them (netlist, placement,
clock tree, pins and outline of 1.1 unchanged; 3 nets rerouted), and every
project check passed, so `make signoff` exited 0. `signoff run
signoff/asrc.toml --release` on the same build ended `SIGNOFF PASS asrc: 31
passed; not applicable: rebuilt, levels, faults`. The one row left in `signoff/pending` starts with `tool:`: the sign-off's electrical
check does not hold clock-network pins to the grade's 0.40 ns, so the
project's `make check-clock-slew` stands in, and it passes at every corner.

## Targets and results

Every figure below comes from one clean build of release 1.2: a fresh clone
of commit bd61baa with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record` (recorded in `runs/signoff.csv`), then `make
handoff`. Its flow rebuilt release 1.1's routed DEF byte for byte, and the
ECO stage wrote the layout that was signed off.

| Target | Limit | Measured |
|---|---|---|
| clk_core setup, ss_100C_1v60, OCV and aging derate | slack >= 0 | +0.568 ns |
| Hold, all corners | slack >= 0 | +0.135 ns at ff_n40C_1v95 |
| Scan shift setup at 25 MHz | slack >= 0 | +4.565 ns |
| Frame time, 16 x 64 / lanes + 16 cycles | <= 144 cycles | 143 cycles, 8 lanes |
| Data transition and load, long-life grade | <= 0.75 ns, Liberty loads | 0 pins over |
| Clock-pin transition at tt (closure margin 140 ps) | <= 150 ps | 127.3 ps |
| Port-register skew of clk_core at ss (closure margin 0.45 ns) | <= 0.5 ns | 0.186 ns, 710 port registers |
| Clock-network transition, long-life grade (`make check-clock-slew`) | <= 0.40 ns | 0 of 8,957 pins over at ss, tt and ff, slowest 0.357 ns at ss |
| Root clock nets on met3/met4 at double width and spacing (`make clock-route-report`) | 0 faults | 0 faults on 18 nets, spacing measured on the GDS with fill |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% VDD, 0.191% VSS |
| Idle standard-cell power (`make check-power`, closure aim 13%) | <= 15% of full load | 13.4% (0.692 against 5.167 mW) |
| Flops behind clock gates (`make check-gating`) | >= 85% | 99.4% |
| Synthesized size | <= 55,500 cells (1.5 x 37,000) | 28,379, buffers and ties aside |
| Die outline of the freeze | <= 7,239,404 um2 | 7,239,404 um2 (3,289.92 x 2,200.48 um) |
| Pins against release 1.0's abstract (`make handoff-check`) | every pin equal | 354 of 354 signal pins equal in layer and shape |
| Metal-only against release 1.1 (sign-off's frozen check) | no cell, place, net or tree change | 0 cells added, removed, resized or moved; 3 nets rerouted on met1 to met3 |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 |
| Coverage, lines and branches | >= 90% | 98.7% and 97.9% (98.4% and 95.7% by the sign-off's own bench) |
| Mutants, all and control logic | >= 85%, >= 70% | 27 of 30, 20 of 20 |
| Equivalence, crossings, gate-level simulation | pass | pass (6, 6 and 24 items) |
| Port function against release 1.0 (`make check-port-trace`) | identical | 12 of 12 bench runs identical at every port |

## Changes from release 1.1

The clock-route report now also measures, on the GDS that the sign-off
reads, the distance from every met3 and met4 shape of a root clock net to
every other shape on its layer (wires, pins, SRAM metal, fill and the
SRAMs' obstructions). On release 1.1 it found the three pin-access pieces
and one shortfall, a root wire's end 0.550 um from a port-skew wire's end.
The ECO (`make eco`, `flow/eco_clock_access.py`) starts from 1.1's routed
DEF, checked against its recorded hash, and mends the four sites in metal.

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| Clock-route faults, width and spacing | 3 and 1 | 0 and 0 |
| Longest single-width piece at a root net's pin | 1.16 um of met1 | 0.78 um of met2 |
| Cells, places, netlist, tree, pins | | unchanged (frozen check) |
| Setup at ss, hold at ff, port skew | +0.568, +0.135, 0.186 ns | the same |
| Clock pins at tt | 127.1 ps | 127.3 ps |
| Idle power, IR drop, DRC, LVS | 13.4%, 0.193%, 0, clean | the same |
| Pictures | 400 and 640 pixels | 1,800 pixels by unit, root clock nets, each ECO site before and after |

The run record *Release 1.2: metal-only ECO of the root clock nets*
(`runs/2026-12-21_release_1_2_metal_eco.rst`) gives each site, the
measurement before and after, and what was left. The pictures are
`runs/asrc_units.png`, `runs/asrc_clock.png` and `runs/eco_site_*.png`.

## What is closed and what is open

Closed: every target in the table above; the specification, interface,
reference model and the twelve-run testbench with its idle bench and the
port-trace comparison with release 1.0; the RTL of release 1.1; the layout
of release 1.2, metal-only against 1.1; the hand-off views with release
1.0's pins. Open, with its figure and cause in `signoff/pending`:

- Clock-network transitions, a row that starts with `tool:`: the sign-off's
  electrical check (signoff 1.6d, run again on this build) holds the pins
  of a propagated clock tree to the data limit and names no clock-network
  pin, so `make check-clock-slew` stands in. It passes.

Weaknesses left listed:

- The clk_ain entry buffer still reaches its pin by 0.95 um of single-width
  met2 in two pieces, under the report's 1.0 um allowance by little. A via
  stack there needs the met3 track over the pin, which another clock net
  takes and can't leave in metal. The next full build should place that
  buffer's pin off the track.
- The sign-off's routing check holds nets of a non-default rule to the
  LEF's spacing (its note says so), so the rule's 0.6 um is judged by the
  clock-route report alone. The eight port-skew nets carry the root rule
  but are not root nets; their spacing to root nets is measured, their own
  is not.
- The free clk_core trunk from the north-edge entry to the root gates still
  runs in idle (0.138 mW). Gating it at the entry is the next step for idle
  power; its estimate and cost are in *Route-37 to route-41: idle power
  under 15% for release 1.1*.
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
- Three mutants survive the sign-off's bench (20, 21, 24): the idle SRAM
  watch (`make check-idle-srams`) catches 21 and 24, and 20 is proved equal
  to the design (`make check-mutant-proof`); both run outside the sign-off,
  which still counts them.

## Release 1.2

Release 1.2 is the commit that carries this README. Its RTL, constraints
and flow are those of release 1.1 (commit 216fea5); the ECO stage, the
clock-route report and the pictures are those of commit bd61baa, from which
the release build was made; later commits add records and documents. It
keeps every pin of release 1.0 and every cell and place of 1.1, so a chip
routed to 1.0's abstract takes 1.2 unchanged.

To rebuild it, from a fresh clone with an empty `build/`:

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The first builds the block from the RTL to release 1.1's GDS (about 7
minutes with the flow's four threads), applies the ECO and draws the
pictures (about 3 minutes),
runs the whole sign-off (about an hour with four jobs) and the project's
checks; the second writes and checks the hand-off views, the pins against
release 1.0's table among them. The layout repeats exactly at the flow's
fixed thread count, and the ECO refuses a start whose routed DEF differs
from 1.1's.

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks (the
idle bench of `tests/` among the benches), the flow through global
placement with its constraint, macro, supply, floorplan and scan checks, an
equivalence proof of that netlist against the RTL, and the early sign-off of
the placed design. `.ci/run` installs what it needs and calls it.

`make signoff` builds the block to GDS, applies the ECO, runs the whole sign-off and then
every project check (`make -k checks`: scan shift through all eight chains,
power-up without unknown control outputs, clock-gating share, idle power on
extracted parasitics, feed points, the idle SRAM watch, the mutant proof,
and the port-trace comparison with release 1.0's RTL), the clock-route
report with its fault copies, the ECO's refusal of a changed start, the
clock-network transition check, the power breakdown and the scan-enable
timing. It exits non-zero while any of these fails. `make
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
| `flow/` | floorplan, macros, pin table, grid, scan, clock entry, port skew, routing, routed repair, the metal-only ECO of release 1.2 and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle bench, port-trace check, idle SRAM watch, mutant proof |
