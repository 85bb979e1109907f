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

**Status: release 2.0 in work; the figures below are release 1.3's.**
Release 2.0 builds the function of release 1.3 in one pass from `rtl/`,
which now holds release 1.3's RTL (release 1.2's with the reset patch
folded in). Its layout is not built or signed off yet. Release 1.3 was
signed off from commit b4d8e26, and its README is that of commit 0966e80.

## Targets and results

Every figure below comes from one clean build of release 1.3: a fresh clone
of commit b4d8e26 with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record` (recorded in `runs/signoff.csv` under
`asrc_reset_eco`), then `make handoff`. Its flow rebuilt release 1.1's
routed DEF and release 1.2's ECO to their recorded hashes, and the reset ECO
wrote the layout that was signed off.

| Target | Limit | Measured |
|---|---|---|
| clk_core setup, ss_100C_1v60, OCV and aging derate | slack >= 0 | +0.565 ns |
| Hold, all corners | slack >= 0 | +0.135 ns at ff_n40C_1v95 |
| Scan shift setup at 25 MHz | slack >= 0 | +4.565 ns |
| Frame time, 16 x 64 / lanes + 16 cycles | <= 144 cycles | 143 cycles, 8 lanes |
| Data transition and load, long-life grade | <= 0.75 ns, Liberty loads | 0 pins over |
| Clock-pin transition at tt (closure margin 140 ps) | <= 150 ps | 127.5 ps |
| Port-register skew of clk_core at ss (closure margin 0.45 ns) | <= 0.5 ns | 0.187 ns, 710 port registers |
| Clock-network transition, long-life grade (`make check-clock-slew`) | <= 0.40 ns | 0 of 8,957 pins over at ss, tt and ff, slowest 0.357 ns at ss |
| Root clock nets on met3/met4 at double width and spacing (`make clock-route-report`) | 0 faults | 0 faults on 18 root nets and 8 port-skew nets, spacing measured on the GDS with fill |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% VDD, 0.191% VSS |
| Idle standard-cell power (`make check-power`, closure aim 13%) | <= 15% of full load | 13.4% (0.692 against 5.167 mW) |
| Flops behind clock gates (`make check-gating`) | >= 85% | 99.4% |
| Synthesized size of the patched RTL | <= 55,500 cells (1.5 x 37,000) | 28,369, buffers and ties aside |
| Die outline of the freeze | <= 7,239,404 um2 | 7,239,404 um2 (3,289.92 x 2,200.48 um) |
| Pins against release 1.0's abstract (`make handoff-check`) | every pin equal | 354 of 354 signal pins equal in layer and shape |
| Functional ECO against release 1.2 (sign-off's frozen check) | no start cell moved, no pin, outline or tree change | placement, pins, pin order, outline and clock tree kept; 7 cells added, 0 removed, resized or moved; 17 nets rerouted |
| Reset bench, six runs (`make check-reset-bench`) | pass | pass on the patched RTL, its synthesized netlist and the routed netlist |
| Registers read by the slave with an asynchronous clear (`make check-slave-reads`) | none | none of 361 on a core clock, on both netlists |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 |
| Coverage, lines and branches | >= 90% | 98.7% and 97.9% (98.4% and 95.7% by the sign-off's own bench) |
| Mutants, all and control logic; faults of the patch | >= 85%, >= 70%; caught | 27 of 30, 20 of 20; 3 of 3 |
| Equivalence with the patched RTL, crossings, gate-level simulation | pass | pass (6, 6 and 24 items) |
| Port function against release 1.0 (`make check-port-trace`) | identical | 12 of 12 bench runs identical at every port |

## Changes from release 1.2

Release 1.2's AXI slave saw `rst_core_n` only through a two-stage
synchronizer, so handshakes still completed in the first two clk_core
cycles after the fall, and the lock count behind `STATUS.locked` was cleared
asynchronously while the slave could read it. The reset section of
*Fulda-ASRC interface* was written first, for every port and every handshake
step. The reset bench written from it failed 24 of 56 cases of `core_axi`
and 19 of 50 of `core_registers` on 1.2's RTL. The patch `eco/reset.patch`
clears the slave's ready flops as the core reset falls and resets the lock
count synchronously, and `make reset-eco` puts it into 1.2's routed layout
with seven cells.

| Item | Release 1.2 | Release 1.3 |
|---|---|---|
| AXI ready signals after the fall of `rst_core_n` | could rise for two clk_core cycles | low from the fall |
| Lock count behind `STATUS.locked` | cleared asynchronously | cleared synchronously |
| Reset bench, `core_axi` and `core_registers` | 24 of 56 and 19 of 50 cases fail | pass |
| Cells of the layout | those of release 1.2 | 7 added in filler (6 and2_1, 1 conb_1), none moved |
| Setup at ss, hold at ff, shift | +0.568, +0.135, +4.565 ns | +0.565, +0.135, +4.565 ns |
| Port skew, clock pins at tt | 0.186 ns, 127.3 ps | 0.187 ns, 127.5 ps |
| Idle power, IR drop, DRC, LVS | 13.4%, 0.193%, 0, clean | the same |
| Clock-route report | 18 root nets, 0 faults | 18 root and 8 port-skew nets, 0 faults |

The run record *Release 1.3: functional ECO of release 1.2 at the resets*
(`runs/2026-12-22_release_1_3_reset_eco.rst`) gives the failures found on
1.2, their causes and fixes, the cells and nets changed, the placements that
were tried, and the figures before and after. The reset bench's failures on
1.2 with their traces are in `runs/2026-12-22_reset_bench_release_1_2.txt`,
and `runs/eco_site_reset_*.png` show two ECO sites before and after.

## What is closed and what is open

Closed: every target in the table above; the specification, interface,
reference model and testbench with the idle and reset benches and the
port-trace comparison with release 1.0; the RTL of release 1.2 with the
reset patch of 1.3; the layout of release 1.3, a functional ECO of 1.2 with
no start cell moved; the hand-off views with release 1.0's pins. Open, with
its figure and cause in `signoff/pending`:

- Clock-network transitions, a row that starts with `tool:`: the sign-off's
  electrical check (signoff 1.6d, run again on this build) holds the pins
  of a propagated clock tree to the data limit and names no clock-network
  pin, so `make check-clock-slew` stands in. It passes.

Weaknesses left listed:

- A fall of `rst_core_n` or `rst_cfg_n` within the recovery time of a
  `clk_cfg_out` edge leaves the AXI handshake at that edge undefined: the
  ready flops and the master may see it differently. No simulation shows
  it, and the bench keeps every fall away from the clock edges. The
  integration notes ask the chip to assert those resets from a clock flop
  or while the master is idle.
- The lock count's synchronous reset cannot be seen at the ports once the
  ready flops are fixed, so no bench run catches its fault. The netlist
  check `make check-slave-reads` stands behind it, and the fault
  `lock_count_async` fails that check.
- The reset ECO's placement asks only for free met1 around each new cell's
  pins; it found filler 4 to 15 um from the cells that the new gates serve.
  The router's scratch run reports 379 violations among the held wires
  (off-grid points of converted shapes and the clock rule's grown shapes),
  none on a changed net; the sign-off's routing and DRC checks of the
  merged layout are clean.
- The clk_ain entry buffer still reaches its pin by 0.95 um of single-width
  met2 in two pieces, under the report's 1.0 um allowance by little. A via
  stack there needs the met3 track over the pin, which another clock net
  takes and can't leave in metal. The next full build should place that
  buffer's pin off the track.
- The sign-off's routing check holds nets of a non-default rule to the
  LEF's spacing (its note says so), so the rule's 0.6 um is judged by the
  clock-route report alone, for the root nets and now the eight port-skew
  nets too.
- The free clk_core trunk from the north-edge entry to the root gates still
  runs in idle (0.138 mW). Gating it at the entry is the next step for idle
  power; its estimate and cost are in *Route-37 to route-41: idle power
  under 15% for release 1.1*.
- Interface cases that no bench run covers, listed in *Fulda-ASRC
  interface*, Where requests meet, and in *Fulda-ASRC design review*. The
  sign-off runs the idle and reset benches for coverage and mutants, not at
  a release; `make check-reset-bench` runs the reset bench on the netlists.
- The hand-off models read the reset ports up to 3.4 ns better than flat
  timing; the integration notes say to take flat timing for them.
- The shift SDC keeps clk_ain and clk_core as unrelated tester clocks, and
  paths through the SRAMs are estimates, since their views are typical only.
- Three mutants survive the sign-off's bench (20, 21, 24): the idle SRAM
  watch (`make check-idle-srams`) catches 21 and 24, and 20 is proved equal
  to the design (`make check-mutant-proof`); both run outside the sign-off,
  which still counts them. The sign-off's draw has no mutant in the patched
  lines, so three faults in `eco/reset.patch` stand for them.

## Release 1.3

Release 1.3 was a functional ECO of release 1.2's layout and is built from
its own commit: a fresh clone checked out at b4d8e26, then `make signoff
SIGNOFF_FLAGS=--record` and `make handoff`. It was signed off while the
locked RTL was release 1.2's, so the lock check of its configuration now
fails on the four files that the fold changed (`asrc.sv`,
`asrc_axi_slave.sv`, `asrc_config.sv` and `asrc_stream_control.sv`).

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks (the
idle and reset benches of `tests/` among the benches), the flow through
global placement with its constraint, macro, supply, floorplan and scan
checks, an equivalence proof of that netlist against the RTL, and the early
sign-off of the placed design. `.ci/run` installs what it needs and calls
it.

`make signoff` builds the block from `rtl/` to GDS, runs the whole sign-off
of `signoff/asrc.toml` and then every project check (`make -k checks`),
the clock-route report with its fault copies, the clock-network transition
check, the power breakdown and the scan-enable timing. It exits non-zero
while any of these fails. `make handoff` then writes the hand-off views to
`build/handoff/` and checks them. Results go to `build/`, which may be a
link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, the
OpenROAD flow scripts, OpenROAD and OpenSTA, KLayout, Magic, Netgen,
Verilator, Yosys and the sky130A kit. The synthesis, layout, simulation and
equivalence tools, and which step each runs, are listed in `tools/README.rst`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL of release 1.3, reference model and SRAM model, testbench |
| `constraints/` | functional and scan-shift SDC |
| `flow/` | floorplan, macros, pin table, grid, scan, clock entry, port skew, routing, routed repair and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and its settings, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle and reset benches, faults of the reset logic, port-trace check, idle SRAM watch, mutant proof |
