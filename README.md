# Fulda-ASRC

Fulda-ASRC is a 16-channel asynchronous sample-rate converter for a broadcast
audio-video sync chip. It takes 24-bit samples from a serial-port deserializer
on its own clock, stamps them with core time, and resamples them to an output
frame rate that is locked to the house video reference and to PTP time, with a
second-order ratio loop, a slewed phase loop, a 64-tap 32-phase polyphase
filter with interpolated coefficients, eight MAC lanes and TPDF dither. Every
output frame carries its presentation time. The block is `asrc` on sky130hd at
75 MHz, 28,369 logic cells plus ten sky130_sram_2kbyte_1rw1r_32x512_8 macros
and 566 spare cells in 13 islands, on a 3,289.92 x 2,200.48 um die with release
1.0's 354 pins, built to the long-life grade (8% aging derate, 0.75 ns data
and 0.40 ns clock transitions, root clock nets on met3 and met4 at double
width and spacing).

<img src="runs/asrc_units.png" width="600" alt="The block with its standard cells coloured by unit, the spare islands and the SRAMs named by role">

**Release 2.0**: the function of release 1.3 built in one pass from `rtl/`
for the chip's next base-layer tape-out, with spare cells for later
metal-only changes. The history of releases 1.0 to 2.0 is in
`doc/history.rst`, and the run record of 2.0 in
`runs/2026-12-22_release_2_0.rst`.

## Targets and results of release 2.0

Every figure comes from the release build: a fresh clone of commit ee908ae
with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`, which ended
`SIGNOFF PASS asrc: 29 passed` (recorded in `runs/signoff.csv`), and the
project checks of the same command.

| Target | Limit | 1.3 | 2.0 |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, OCV, aging derate, 3% uncertainty | slack >= 0 | +0.565 ns | +0.658 ns |
| Hold, all corners, 50 ps | slack >= 0 | +0.135 ns | +0.127 ns at ff_n40C_1v95 |
| Scan shift setup at 25 MHz, every chain | slack >= 0 | +4.565 ns | +5.101 ns at ss |
| Frame time at 8 lanes, latency constant | <= 144 cycles | 143 | 143 |
| Data transition and load | <= 0.75 ns, Liberty loads | 0 pins over | 0 pins over |
| Clock-pin transition at tt (closure aim 140 ps) | <= 150 ps | 127.5 ps | 129.2 ps |
| Port-register skew of clk_core at ss (closure aim 0.45 ns) | <= 0.5 ns | 0.187 ns | 0.250 ns |
| clk_core insertion and global skew at ss (reported) | none | 3.77, 3.87 ns | 3.885, 3.663 ns |
| Clock-network transition (`make check-clock-slew`) | <= 0.40 ns | 0 of 8,957 over | 0 of 8,085 pins over at ss, tt and ff |
| Root and port-skew nets at double width and spacing (`make clock-route-report`) | 0 faults | 0 of 18 + 8 | 0 of 18 + 8 |
| Longest single-width pin-access piece of a root net | listed | 0.95 um (clk_ain entry) | 0.73 um (clock_free, met2); clk_ain entry 0.10 um |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% | 0.193% |
| Idle standard-cell power (`make check-power`, aim 13%) | <= 15% | 13.4% | 14.3% (0.682 against 4.773 mW); the 13% aim is missed |
| Flops behind clock gates (`make check-gating`) | >= 85% | 99.4% | 99.4% (6,048 of 6,083 flops, routed netlist) |
| Spare cells (`make check-spares`) | plan, 0 faults | none | 566 of 566 in 13 islands, 0 faults; 490 pins reached at a new mcon, 1,419 at met1 |
| Synthesized size | <= 55,500 cells | 28,369 | 28,369 logic cells (28,424 with ties) |
| Die outline; pins against release 1.0 (`make handoff`) | unchanged | 354 of 354 | 354 of 354 signal pins equal; 12 of 12 SDCs read alone |
| Reset bench on RTL and both netlists; slave-read check | pass | pass | pass on `rtl/`, the synthesized and the routed netlist; slave reads pass on both netlists |
| Port function against release 1.0 (`make check-port-trace`) | 12 of 12 identical | 12 of 12 | 12 of 12 identical |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Coverage, lines and branches | >= 90% | 98.7%, 97.9% | 98.7%, 97.9% |
| Mutants, all and control logic | >= 85%, >= 70% | 27 of 30, 20 of 20 | 90%, 100% |
| Equivalence, crossings, gate-level simulation | pass | pass | pass (6, 6 and 24 items) |

## What is closed and what is open

Closed: every limit in the table; `signoff lock` passes on `rtl/`.
`signoff run signoff/asrc.toml --release` on the release build: `SIGNOFF PASS asrc: 30 passed`
(lock not applicable in that clone; `signoff lock` passes in the checkout).

Open:

- Clock-network transitions, a row that starts with `tool:`: the sign-off's
  electrical check (signoff 1.6d, run again on this build) holds the pins
  of a propagated clock tree to the data limit and names no clock-network
  pin, so `make check-clock-slew` stands in. Its row is in
  `signoff/pending`.
- Idle standard-cell power is 14.3% of full load, inside the 15% limit
  but over the 13% closure aim. Idle power is about that of 1.3 (0.682 against 0.692 mW); the
  full load of the new layout is 4.773 mW against 5.167 mW, which raises
  the ratio. The free clk_core trunk (about 0.14 mW in idle in 1.1) is the
  next step; no attempt at the aim was made in 2.0. The aim is the
  project's, not a sign-off bar, so it has no row in `signoff/pending`.

Weaknesses left listed:

- The routed repair's slew margin is 25%: the sign-off's extraction read a
  440 um met4 repeater net 0.19 ns slower than the repair's own, and the
  cause of that difference was not traced.
- `flow/clock_clearance.tcl` mends rule spacing the router misses at line
  ends by routing the near net again; it is judged only by the clock-route
  report, since the sign-off's routing check holds rule nets to the LEF's
  spacing.
- Root nets still run as a staircase of met3 and met4 between the grid's
  via pads (32 via3 on one net), a few picoseconds; a mend needs off-track
  routing or another pad layout.
- The Liberty models moved against 1.3's on 1,379 of 1,397 arcs at ss by
  10 ps or more (`make handoff-compare`, table in the integration notes).
  The largest are on the clk_ain data ports (`ain_data[0]` hold 0.705 to
  2.120 ns at ss) and on the clk_ain period arc (+2.378 ns). The chip must
  time 2.0 with its new views; the cause of the clk_ain moves was not
  traced.
- The weaknesses of release 1.3 that a new placement could not fix stand
  as listed in `doc/history.rst`: the reset recovery window at
  `clk_cfg_out`, the free clk_core trunk in idle, the hand-off models at
  the reset ports, typical-only SRAM views, and three mutants that the
  sign-off's bench leaves (two caught by `make check-idle-srams`, one
  proved equal by `make check-mutant-proof`).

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
| `rtl/`, `model/`, `tb/` | RTL of releases 1.3 and 2.0, reference model and SRAM model, testbench |
| `constraints/` | functional and scan-shift SDC |
| `flow/` | floorplan, macros, pin table, grid, scan, clock entry, port skew, routing, routed repair and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and its settings, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle and reset benches, faults of the reset logic, port-trace check, idle SRAM watch, mutant proof |
