# Fulda-ASRC

Fulda-ASRC is a 16-channel asynchronous sample-rate converter for a broadcast
audio-video sync chip. It takes 24-bit samples from a serial-port deserializer
on its own clock, stamps them with core time, and resamples them to an output
frame rate that is locked to the house video reference and to PTP time, with a
second-order ratio loop, a slewed phase loop, a 64-tap 32-phase polyphase
filter with interpolated coefficients, eight MAC lanes and TPDF dither. Every
output frame carries its presentation time. The block is `asrc` on sky130hd at
75 MHz, 29,545 logic cells plus ten sky130_sram_2kbyte_1rw1r_32x512_8 macros
and 566 spare cells in 13 islands, on a 3,289.92 x 2,200.48 um die with release
1.0's 354 pins, built to the long-life grade (8% aging derate, 0.75 ns data
and 0.40 ns clock transitions, root clock nets on met3 and met4 at double
width and spacing).

<img src="runs/asrc_units.png" width="600" alt="The block with its standard cells coloured by unit, the spare islands and the SRAMs named by role">

**Release 2.2**: a base-layer build from `rtl/`, laid out once. It holds
the four fixes that release 2.1 made in metal (design review R15, R16, R17
and R19), fixes R18 (`out_time` without a reference pulse, now 56-bit core
time) and the seven faults of function R25 to R31 that simulation of 2.1's
RTL through its ports found. The register map, its reset values, the
outline, the pins and the ports are 2.1's. The history of releases 1.0 to
2.2 is in `doc/history.rst`, and the run record of 2.2 in
`runs/2026-12-23_release_2_2.rst`.

| Release | Built by |
|---|---|
| 2.2 | this commit: `make signoff` builds `rtl/` to GDS and signs off `signoff/asrc.toml` |
| 2.1 | commit a55db06: `make signoff` there builds 2.0's layout and makes the metal-only change; the scripts of that change (`eco/`, `flow/fix_*`, `scripts/check_base_layers.py`, `scripts/changed_paths.tcl`, `signoff/asrc_fix_eco.toml`) stay in the tree, outside the build and CI |
| 2.0 | commit bef0709 (layout of ee908ae): `make signoff` there |

## Targets and results of release 2.2

Every figure of 2.2 comes from its release build: a fresh clone of commit
a9b2318 with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`,
which ended `SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt,
levels, record` (recorded in `runs/signoff.csv`), the project checks of the
same command, and `make handoff`. Later commits change documents only. The
2.1 column is 2.1's release build (b2f7952).

| Target | Limit | 2.1 | 2.2 |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, OCV, aging derate, 3% uncertainty | slack >= 0 | +0.402 ns | +0.283 ns |
| Hold, all corners, 50 ps | slack >= 0 | +0.106 ns at ff_n40C_1v95 | +0.144 ns at ff_n40C_1v95 |
| Scan shift setup at 25 MHz, every chain | slack >= 0 | +5.097 ns at ss | +4.508 ns at ss |
| Frame time at 8 lanes, latency constant | <= 144 cycles | 143 | 143 |
| Data transition and load | <= 0.75 ns, Liberty loads | 0 pins over | 0 pins over; slowest 0.562 ns at an SRAM address pin |
| Clock-pin transition at tt (closure aim 140 ps) | <= 150 ps | 129.2 ps | 118.1 ps |
| Port-register skew of clk_core at ss (closure aim 0.45 ns) | <= 0.5 ns | 0.249 ns | 0.153 ns |
| clk_core insertion and global skew at ss (reported) | none | 3.885, 3.663 ns | 3.859, 3.938 ns |
| Clock-network transition (`make check-clock-slew`) | <= 0.40 ns | 0 of 8,085 pins over | 0 of 8,287 pins over at ss, tt and ff; slowest 0.387 ns at ss |
| Root and port-skew nets at double width and spacing (`make clock-route-report`) | 0 faults | 0 of 18 + 8 | 0 of 18 + 8 |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% | 0.193% (VDD), 0.190% (VSS) |
| Idle standard-cell power (`make check-power`, aim 13%) | <= 15% | 14.3% | 14.8% (0.720 against 4.864 mW); the 13% aim is missed |
| Flops behind clock gates (`make check-gating`) | >= 85% | 99.4% | 99.4% (6,146 of 6,181 flops, routed netlist) |
| Spare cells (`make check-spares`) | plan, 0 faults | 20 of 566 used | 0 of 566 used, 0 faults, 13 islands |
| Fix bench (`make check-fix-bench`) | pass | 8 of 9 pass | 20 of 20 runs pass on the RTL, 18 of 18 on each netlist (the LANES = 4 run and `i8_lost_reference_long` run on the RTL only) |
| Cases of 2.2's fixes on 2.1's RTL (`make fix-bench-release-2-1`) | every run fails | not applicable | 11 of 11 fail by their own checks |
| Ratio loop step response (`make check-loop-step`) | every setting recovers | not run | 1,050 of 1,050; 2.1's filter fails 530 |
| Reset bench on RTL and both netlists; slave-read check | pass | pass | pass |
| Port function against release 1.0 (`make check-port-trace`) | identical or listed and explained | 12 of 12 identical | 1 identical, 11 differ as listed, 11 explained |
| Synthesized size | <= 55,500 cells | 28,579 | 29,600 (29,545 logic cells placed) |
| Die outline; pins against release 1.0 (`make handoff`) | unchanged | 354 of 354 | 354 of 354; 12 of 12 SDCs read alone |
| Liberty arcs moved by 10 ps or more (`make handoff-compare`) | listed | 4 of 1,397 at ss against 2.0 | 1,365, 1,331 and 1,313 of 1,397 at ss, tt and ff against 2.1, since every layer is new |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Coverage, lines and branches, all benches | >= 90% | 98.9%, 98.2% | 98.7%, 98.0% (own bench 98.0%, 94.7%) |
| Mutants, all and control logic | >= 85%, >= 70% | 90%, 100% | 86.7%, 100% (own bench 83.3%) |
| Equivalence, crossings, gate-level simulation | pass | pass | pass (6, 6 and 24 items) |

## What is closed and what is open

Closed: every limit and closure aim in the table but the 13% idle aim,
the fixes of R15 to R19 and R25 to R31 in one base-layer build, and
`signoff lock`. The sign-off ends `SIGNOFF PASS`, so 2.2 is signed off.
`signoff run ... --release` was not run: it takes mutants and coverage
from the design's own bench alone, where mutants reach 83.3%, and it
allows no open row, while `signoff/pending` holds one.

Open:

- Clock-network transitions, a row that starts with `tool:` since 1.0 and
  tried again on 2.2: the sign-off's electrical check names no
  clock-network pin, so `make check-clock-slew` stands in.
- Idle standard-cell power is 14.8%, inside the 15% limit but over the 13%
  closure aim. 2.2 added 38 uW to 2.1's idle power: 56-bit core time and
  the wider multiplier, and 16 uW for the clkbuf_16 that keeps the
  ungated registers' clock pins under the 140 ps aim. The aim has no row
  in `signoff/pending`.
- Mutant survivors of the release build: 21 (proved equal by `make
  check-mutant-proof`), 22 and 24 (a root gate's enable and an SRAM
  select held on, which change power and not the ports) and 28 (bit 32 of
  the reference capture, which a bench reaches only after 2^32 cycles or
  with a deposit, and the sign-off's mutant build keeps no names to
  deposit on).

Weaknesses left listed (run record of 2.2, What is open):

- R27: the part of a correction above the quarter-turn limit is dropped
  until the next pulse edge, and a FRAME_STEP beyond 192 kHz can still
  give a frame that a 4-lane array cannot finish.
- R26: after a long stay in STOPPED with the input running, PLAY comes
  about 74 input frames after CTRL.enable at 192 kHz in and 44.1 kHz out,
  not about 160, since the history is full.
- R30: `rst_ain_n` alone keeps the last stamp. R25: T16 measured across a
  stop can be up to 9.4% off. R19 counts a dropped frame as complete with
  the old SRAM word; R17 clears two registers asynchronously from a
  configuration bit.
- Bench gaps: `i1_early_channel0` does not check INPUT_PERIOD's value, the
  `i6` runs check only that LOOP_ERROR is known and repeatable, and
  `i7_enable_cut` does not cover a stamp younger than 10 cycles. The
  wait for a quiet input in the bench can race with a late sample, which
  `r16_long_stop` and `r19_overflow_last` could meet.
- The slowest clock-network pin at ss reads 0.387 ns, 13 ps under the
  grade's 0.40 ns. The sign-off's rtl check rests 60 of 19,045 compare
  points, the phase loop's correction register, on 20,000 random cycles.
- `scripts/loop_step.py` follows the RTL's arithmetic but is not
  co-simulated with it. The reference model wraps the stamp age at 16
  bits where the RTL saturates.
- The spare plan is 2.0's: no spare flop on the correction or control
  gate, and no island on the free clock.

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks of
release 2.2 on `rtl/` (the idle, reset and fix benches of `tests/` among the
benches), the flow through global placement with its constraint, macro,
supply, floorplan and scan checks, an equivalence proof of that netlist
against the RTL, and the early sign-off of the placed design. `.ci/run`
installs what it needs and calls it.

`make signoff` builds `rtl/` to GDS, runs the whole sign-off of
`signoff/asrc.toml` and then every project check (`make -k checks`: among
them the fix bench on the RTL and both netlists, the cases of 2.2's fixes on
release 2.1's RTL, which needs the repository's history, the port trace
against release 1.0 with its listed runs, and the ratio loop's step
response), the clock-route report with its fault copies, the clock-network
transition check, the power breakdown and the scan-enable timing. It exits
non-zero while any of these fails. `make handoff` then writes the hand-off
views to `build/handoff/` and checks them. Results go to `build/`, which may
be a link to a cache folder.

The project needs the machine's `signoff` command, which is its sign-off, the
OpenROAD flow scripts, OpenROAD and OpenSTA, KLayout, Magic, Netgen,
Verilator, Yosys and the sky130A kit. The synthesis, layout, simulation and
equivalence tools, and which step each runs, are listed in `tools/README.rst`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `model/`, `tb/` | RTL of release 2.2, reference model and SRAM model, testbench |
| `eco/` | release 2.1's metal-only change, which runs at commit a55db06 |
| `constraints/` | functional and scan-shift SDC |
| `flow/` | floorplan, macros, pin table, grid, scan, clock entry, port skew, routing, routed repair, metal-only change and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and its settings, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle, reset and fix benches, faults of the reset logic and of the fixes, port-trace check and its listed runs, idle SRAM watch, mutant proof |
