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
FIGURE(release commit) with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record`, which ended FIGURE(verdict line) (recorded in
`runs/signoff.csv`), and the project checks of the same command. The 2.0
column is 2.0's release build.

| Target | Limit | 2.0 | 2.1 |
|---|---|---|---|
FIGURE(targets rows)

## What is closed and what is open

FIGURE(closed and open)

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
