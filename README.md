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

**Release 2.1**: a metal-only change of release 2.0's routed layout that
fixes four faults of 2.0's function (design review R15, R16, R17 and R19)
with 20 of 2.0's spare cells and one reused repair buffer. Every layer
below mcon, and via3, met4, via4 and met5, stay as 2.0 built them. `rtl/`
stays release 2.0's; the fixes are `eco/fixes.patch`, and R18's fix, which
needs new flops that no spare can give, is `eco/deferred.patch` for the next
base-layer build. The history of releases 1.0 to 2.1 is in
`doc/history.rst`, and the run record of 2.1 in
`runs/2026-12-22_release_2_1.rst`.

| Release | Built by |
|---|---|
| 2.1 | this commit: `make signoff` builds 2.0's layout, checks its routed DEF against the recorded hash and makes the change (`make fix-eco`) |
| 2.0 | commit bef0709 (layout of ee908ae): `make signoff` there |

## Targets and results of release 2.1

Every figure of 2.1 comes from its release build: a fresh clone of commit
b2f7952 with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record`, which ended `SIGNOFF OPEN asrc_fix_eco: 30 passed; open: frozen` (recorded in
`runs/signoff.csv`), and the project checks of the same command. Later
commits change documents and two report targets (`make fix-eco-paths`,
`make pictures`), which `make signoff` does not run. The 2.0 column is
2.0's release build.

| Target | Limit | 2.0 | 2.1 |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, OCV, aging derate, 3% uncertainty | slack >= 0 | +0.658 ns | +0.402 ns (R19's new path) |
| Hold, all corners, 50 ps | slack >= 0 | +0.127 ns at ff_n40C_1v95 | +0.106 ns at ff_n40C_1v95 (R17's new clear) |
| Scan shift setup at 25 MHz, every chain | slack >= 0 | +5.101 ns | +5.097 ns at ss |
| Frame time at 8 lanes, latency constant | <= 144 cycles | 143 | 143 |
| Data transition and load | <= 0.75 ns, Liberty loads | 0 pins over | 0 pins over; slowest changed net 0.665 ns |
| Clock-pin transition at tt (closure aim 140 ps) | <= 150 ps | 129.2 ps | 129.2 ps |
| Port-register skew of clk_core at ss (closure aim 0.45 ns) | <= 0.5 ns | 0.250 ns | 0.249 ns |
| clk_core insertion and global skew at ss (reported) | none | 3.885, 3.663 ns | 3.885, 3.663 ns (tree unchanged) |
| Clock-network transition (`make check-clock-slew`) | <= 0.40 ns | 0 of 8,085 pins over | 0 of 8,085 pins over at ss, tt and ff |
| Root and port-skew nets at double width and spacing (`make clock-route-report`) | 0 faults | 0 of 18 + 8 | 0 of 18 + 8 |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% | 0.193% |
| Idle standard-cell power (`make check-power`, aim 13%) | <= 15% | 14.3% | 14.3% (0.682 against 4.773 mW); the 13% aim is missed |
| Flops behind clock gates (`make check-gating`) | >= 85% | 99.4% | 99.4% (6,048 of 6,083 flops, routed netlist) |
| Cells added, removed, moved, resized (frozen check) | 0 | not applicable | 0, 0, 0, 0; 50 nets routed again on met1 to met3, 5,093.4 um |
| Layers below mcon, via3, met4, via4, met5 against 2.0 (`make check-base-layers`) | equal | not applicable | 0 differences on 44 layers |
| Spare cells (`make check-spares`) | plan, 0 faults | 0 of 566 used | 20 of 566 used, 0 faults |
| Fix bench (`make check-fix-bench`) | pass | 8 of 9 runs fail (`make fix-bench-release-2-0`) | 8 of 9 pass on the fixed RTL and both netlists; R18's run listed |
| Reset bench on RTL and both netlists; slave-read check | pass | pass | pass (fixed RTL, synthesized and routed netlist) |
| Port function against release 1.0 (`make check-port-trace`) | identical or listed | 12 of 12 identical | 12 of 12 identical |
| Synthesized size | <= 55,500 cells | 28,424 | 28,579 (synthesis of the fixed RTL, the reference) |
| Die outline; pins against release 1.0 (`make handoff`) | unchanged | 354 of 354 | 354 of 354; 12 of 12 SDCs read alone |
| Liberty arcs moved by 10 ps or more (`make handoff-compare`) | listed | 1,379 of 1,397 at ss against 1.3 | 4 of 1,397 at ss, 0 at tt and ff, against 2.0 |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Coverage, lines and branches | >= 90% | 98.7%, 97.9% | 98.9%, 98.2% |
| Mutants, all and control logic | >= 85%, >= 70% | 90%, 100% | 90%, 100% |
| Equivalence, crossings, gate-level simulation | pass | pass | pass (6, 6 and 24 items) |

## What is closed and what is open

Closed: every limit in the table, and the fixes of R15, R16, R17 and R19
in metal with 2.0's spare cells; `signoff lock` passes. The sign-off ends
OPEN, not PASS, on one item that the tool cannot judge (below), so 2.1 is
not signed off, and `signoff run ... --release` was not run.

Open:

- R18 is not fixed. Without a reference pulse `out_time` still steps back
  by 57.27 s every 2^32 clk_core cycles. Its fix needs new flops on clocks
  that no spare flop has, and waits for the next base-layer build in
  `eco/deferred.patch`, on whose RTL all nine fix-bench runs pass
  (`make check-fix-bench-deferred`). Its run is the listed miss
  `fix_bench:r18_lost_reference` in `signoff/pending`.
- The frozen check's li1 item, a row that starts with `tool:`: the check
  counts every new contact of the change as a change of li1, though each
  contact's li1 landing lies inside its pin. `make check-base-layers`
  stands in and finds every layer below mcon, and via3, met4, via4 and
  met5, equal to 2.0's.
- Clock-network transitions, a row that starts with `tool:` since 1.0:
  the sign-off's electrical check names no clock-network pin, so `make
  check-clock-slew` stands in.
- Idle standard-cell power is 14.3%, inside the 15% limit but over the 13%
  closure aim, as in 2.0. The aim has no row in `signoff/pending`.

Weaknesses left listed (run record of 2.1, What is open):

- The changed nets' transition margin is thin: `net19787` read 0.624 and
  0.665 ns in two routes of the same change, against 0.75 ns.
- R16's flag can stay set if the stream leaves STOPPED and comes back with
  no input sample between, and the stream can then start without 17 new
  stamps; R19 counts a dropped frame as complete although its channel-15
  word in the SRAM is old; R17 clears two registers asynchronously from a
  configuration bit. No run aims at the first; the others are documented.
- R16 reuses the repair buffer `rebuffer13554` as a repeater, which the
  spare check does not see.
- The weaknesses of 2.0 stand as listed in `doc/history.rst`; of them, the
  routed repair's slew margin and the clk_ain Liberty arcs against 1.3 are
  now traced (run record of 2.1 and the integration notes).

## Building and testing

The test command is

    make ci

It makes the fixed copy of the RTL, runs the sign-off's lock, design, bench,
mutant and coverage checks of release 2.1 on it (the idle, reset and fix
benches of `tests/` among the benches), the flow through
global placement with its constraint, macro, supply, floorplan and scan
checks, an equivalence proof of that netlist against the RTL, and the early
sign-off of the placed design. `.ci/run` installs what it needs and calls
it.

`make signoff` builds release 2.0 from `rtl/` to GDS, makes release 2.1's
metal-only change on it, runs the whole sign-off of
`signoff/asrc_fix_eco.toml` and then every project check (`make -k checks`),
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
| `eco/` | release 2.1's fixes as patches of `rtl/`, the netlist change on 2.0's layout, the spares it takes |
| `constraints/` | functional and scan-shift SDC |
| `flow/` | floorplan, macros, pin table, grid, scan, clock entry, port skew, routing, routed repair, metal-only change and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and its settings, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle, reset and fix benches, faults of the reset logic and of the fixes, port-trace check, idle SRAM watch, mutant proof |
