# Fulda-ASRC

Fulda-ASRC is a 16-channel asynchronous sample-rate converter for a broadcast
audio-video sync chip. It takes 24-bit samples from a serial-port deserializer
on its own clock, stamps them with core time, and resamples them to an output
frame rate that is locked to the house video reference and to PTP time, with a
second-order ratio loop, a slewed phase loop, a 64-tap 32-phase polyphase
filter with interpolated coefficients, eight MAC lanes and TPDF dither. Every
output frame carries its presentation time. The block is `asrc` on sky130hd at
75 MHz, 29,421 logic cells plus ten sky130_sram_2kbyte_1rw1r_32x512_8 macros
and 566 spare cells in 13 islands, on a 3,289.92 x 2,200.48 um die with release
1.0's 354 pins, built to the long-life grade (8% aging derate, 0.75 ns data
and 0.40 ns clock transitions, root clock nets on met3 and met4 at double
width and spacing).

<img src="runs/asrc_units.png" width="600" alt="The block with its standard cells coloured by unit, the spare islands and the SRAMs named by role">

**Release 2.3**: a base-layer build from `rtl/`. It holds the four fixes
that release 2.1 made in metal (design review R15, R16, R17 and R19),
fixes R18 and R25 to R31 of release 2.2, and R32: a frame that re-centres
sets the ratio loop's integrator to the increment, so the loop takes out a
start-up increment up to 9.4% off (2.2 stayed muted in LOCKING from about
2.5% at the reset loop settings). The register map, its reset values, the
outline, the pins and the ports are 2.2's. The layout of 2.3 was built a
second time, with a flow that keeps the root clock nets off supply metal
and places the spare islands of the lanes and the interpolator inside
their guides; the first build's layout (8518b18) is withdrawn. The history
of releases 1.0 to 2.3 is in `doc/history.rst`, and the run records of 2.3
in `runs/2026-12-24_release_2_3.rst` (R32) and
`runs/2026-12-24_release_2_3_layout.rst` (the second layout).

**2.3 is not signed off.** The sign-off ends `SIGNOFF PASS`, but one of the
project's own checks, idle standard-cell power, misses its limit (15.2%
against 15%), and it stands in `signoff/pending`.

| Release | Built by |
|---|---|
| 2.3 | commit 40c5f33: `make signoff` builds `rtl/` to GDS and signs off `signoff/asrc.toml`; later commits change documents and comments only |
| 2.2 | commit a9b2318: `make signoff` there |
| 2.1 | commit a55db06: `make signoff` there builds 2.0's layout and makes the metal-only change; the scripts of that change (`eco/`, `flow/fix_*`, `scripts/check_base_layers.py`, `scripts/changed_paths.tcl`, `signoff/asrc_fix_eco.toml`) stay in the tree, outside the build and CI |
| 2.0 | commit bef0709 (layout of ee908ae): `make signoff` there |

## Targets and results of release 2.3

Every figure of 2.3 comes from its release build: a fresh clone of commit
40c5f33 with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`,
which ended `SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt,
levels, record` (recorded in `runs/signoff.csv`, excerpts in
`runs/2026-12-24_release_2_3_layout_signoff.txt`), the project checks of
the same command, which exited 2 on `make check-power` alone, and `make
handoff` (exit 0). Its routed DEF is that of layout run lay40-5. The
8518b18 column is the withdrawn first build of 2.3, and the 2.2 column
2.2's release build (a9b2318).

| Target | Limit | 2.2 | 2.3, 8518b18 | 2.3, 40c5f33 |
|---|---|---|---|---|
| clk_core setup, ss_100C_1v60, OCV, aging derate, 3% uncertainty | slack >= 0 | +0.283 ns | +0.439 ns | +0.236 ns |
| Hold, all corners, 50 ps | slack >= 0 | +0.144 ns at ff | +0.118 ns at ff | +0.125 ns at ff |
| Scan shift setup at 25 MHz, every chain | slack >= 0 | +4.508 ns at ss | +4.765 ns at ss | +4.615 ns at ss |
| Frame time at 8 lanes, latency constant | <= 144 cycles | 143 | 143 | 143 |
| Data transition and load | <= 0.75 ns, Liberty loads | 0 pins over; slowest 0.562 ns | 0 pins over; slowest 0.532 ns | 0 pins over; slowest 0.518 ns, at an SRAM address pin |
| Clock-pin transition at tt (closure aim 140 ps) | <= 150 ps | 118.1 ps | 127.7 ps | 109.4 ps |
| Port-register skew of clk_core at ss (closure aim 0.45 ns) | <= 0.5 ns | 0.153 ns | 0.238 ns | 0.257 ns |
| Clock-network transition (`make check-clock-slew`) | <= 0.40 ns | 0 of 8,287 pins over; slowest 0.387 ns | 0 of 8,585 over; slowest 0.370 ns | 0 of 8,465 pins over at ss, tt and ff; slowest 0.368 ns at ss |
| Root and port-skew nets at double width and spacing (`make clock-route-report`) | 0 faults | 0 of 18 + 8 | 4 faults on 1 root net | 0 faults on 18 root and 8 port-skew nets |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% | 0.193% | 0.193% |
| Idle standard-cell power (`make check-power`, aim 13%) | <= 15% | 14.8% (0.720 of 4.864 mW) | 14.8% (0.732 of 4.949 mW) | **15.2% (0.752 of 4.953 mW), over the limit** |
| Flops behind clock gates (`make check-gating`) | >= 85% | 99.4% | 99.4% | 99.4% (6,146 of 6,181 flops, routed netlist) |
| Spare cells (`make check-spares`) | plan, 0 faults | 0 faults | 1 fault (island lane4 433.4 um from its logic, plan 400) | 0 of 566 used, 0 faults; largest distances 83.3 um (lane 0, plan 400) and 164.8 um (output, plan 200) |
| Placement legality (sign-off) | legal | legal | legal | legal (the build of f34da78, withdrawn, had 427 spare cells inside guides) |
| Fix bench (`make check-fix-bench`) | pass | 20 of 20 on the RTL, 18 of 18 on each netlist | 23 of 23, 20 of 20 | 23 of 23 on the RTL, 20 of 20 on each netlist (the LANES = 4 runs and `i8_lost_reference_long` on the RTL only) |
| Cases of 2.2's fixes on 2.1's RTL, of R32 on 2.2's (`make fix-bench-release-2-1`, `fix-bench-release-2-2`) | every run fails | 11 of 11 | 11 of 11; 2 of 2 | 11 of 11; 2 of 2 |
| Ratio loop step and start (`make check-loop-step`) | every setting recovers and locks | step 1,050 of 1,050 | step and start 1,050 of 1,050 | step 1,050 of 1,050; start 1,050 of 1,050 from increments up to 9.4% off; 2.1's filter fails the step, 2.2's the start |
| Reset bench on RTL and both netlists; slave-read check | pass | pass | pass | pass |
| Port function against release 1.0 (`make check-port-trace`) | identical or listed and explained | 1 identical, 11 explained | 1 identical, 11 explained | 1 identical, 11 differ as listed, 11 explained |
| Synthesized size | <= 55,500 cells | 29,600 | 29,476 | 29,476 (29,421 logic cells placed) |
| Die outline; pins against release 1.0 (`make handoff`) | unchanged | 354 of 354 | 354 of 354 | 354 of 354; 12 of 12 SDCs read alone |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Coverage, lines and branches, all benches | >= 90% | 98.7%, 98.0% | 98.7%, 98.0% | 98.7%, 98.0% (own bench 97.8%, 94.5%) |
| Mutants, all and control logic | >= 85%, >= 70% | 86.7%, 100% | 90.0%, 100% | 86.7%, 100% (own bench 83.3%, 100%) |
| Equivalence, crossings, gate-level simulation | pass | pass | pass | pass (6, 6 and 24 items) |

## What is closed and what is open

Closed: R32, with its case failing on 2.2's RTL and passing on 2.3's, the
loop's step response unchanged over the supported range and its start-up
response over the same range; the specification's Dither section (when
CTRL.dither is taken) and its Ratio loop figures after a start, now bounds
over every start-up increment; the root clock nets' spacing to supply
metal (`make clock-route-report`, 0 faults) and the spare islands'
distances (`make check-spares`, 0 faults); every sign-off check, so the
sign-off ends `SIGNOFF PASS`; every other limit and closure aim of the
table; `signoff lock`. `signoff run ... --release` was not run: it allows
no open row, and `signoff/pending` holds two.

Open:

- **Idle standard-cell power, `make check-power`: 15.2% of full load
  against the limit of 15%**, so 2.3 is not signed off. Over the six
  layouts of the new flow the idle power came to 0.730 to 0.766 mW and the
  full load to 4.850 to 4.979 mW, so the ratio lay between 14.9% and
  15.5%. Three changes were tried against it (fixed takers of the low
  count, a denser frame timer box, the output island outside its guide),
  and none brought a layout that met every other check under 15% (run
  record of the second layout, Clock edges and idle power). The 13% aim is
  missed as well. The row in `signoff/pending` gives the figure.
- Clock-network transitions, a row that starts with `tool:` since 1.0 and
  tried again on 2.3: the sign-off's electrical check names no
  clock-network pin, so `make check-clock-slew` stands in.
- Mutants: the release build's own bench kills 83.3% of all mutants, under
  the 85% that `signoff run --release` holds the own bench to. Survivors
  21 (bit 8 of the interpolator's phase sum, which `make
  check-mutant-proof` proves equal to the design; the first build of 2.3
  classed it as equivalent), 22 and 24 (a root gate's enable and an SRAM
  select held on, which change power and not the ports) and 28 (bit 32 of
  the reference capture, which a bench reaches only after 2^32 cycles or
  with a deposit).
- Five root clock sinks, clk_ain synchronizer stages beside the root
  gates, stay in unflipped rows for want of a free gap; the router reached
  them at rule width on this layout, but nothing holds it to that. The
  clearance step can also route a rule net again with a narrow pin access
  over 1.0 um, which the clock-route report then lists.

Weaknesses left listed (run records of 2.2 and 2.3, What is open):

- R32: the 16-frame lock can come while the error crosses zero with the
  increment still moving, and `|e|` then swings, up to about 0.8 frame at
  the reset loop settings and up to about 33 frames at LOOP_SLEW 2^18,
  where a smaller TARGET_DELAY can lose the window after a start. The issue's
  second case (clk_ain stopped in a 48 kHz frame, a T16 1% short) was not
  reproduced: `test=r32_clock_stop_restart` plays on 2.2 as well.
- R27: the part of a correction above the quarter-turn limit is dropped
  until the next pulse edge, and a FRAME_STEP beyond 192 kHz can still
  give a frame that a 4-lane array cannot finish.
- R26: after a long stay in STOPPED with the input running, PLAY comes
  about 74 input frames after CTRL.enable at 192 kHz in and 44.1 kHz out,
  not about 160, since the history is full.
- R30: `rst_ain_n` alone keeps the last stamp. R19 counts a dropped frame
  as complete with the old SRAM word; R17 clears two registers
  asynchronously from a configuration bit.
- Bench gaps: `i1_early_channel0` does not check INPUT_PERIOD's value, the
  `i6` runs check only that LOOP_ERROR is known and repeatable, and
  `i7_enable_cut` does not cover a stamp younger than 10 cycles. The
  wait for a quiet input in the bench can race with a late sample, which
  `r16_long_stop` and `r19_overflow_last` could meet.
- The sign-off's rtl check rests 60 of 19,045 compare points, the phase
  loop's correction register, on 20,000 random cycles.
- `scripts/loop_step.py` follows the RTL's arithmetic but is not
  co-simulated with it. The reference model wraps the stamp age at 16
  bits where the RTL saturates.
- The spare plan is 2.0's: no spare flop on the correction or control
  gate, and no island on the free clock.

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks of
release 2.3 on `rtl/` (the idle, reset and fix benches of `tests/` among the
benches), the flow through global placement with its constraint, macro,
supply, floorplan and scan checks, an equivalence proof of that netlist
against the RTL, and the early sign-off of the placed design. `.ci/run`
installs what it needs and calls it.

`make signoff` builds `rtl/` to GDS, runs the whole sign-off of
`signoff/asrc.toml` and then every project check (`make -k checks`: among
them the fix bench on the RTL and both netlists, the cases of 2.2's fixes on
release 2.1's RTL and of R32 on 2.2's, which need the repository's history,
the port trace against release 1.0 with its listed runs, and the ratio
loop's step and start-up response), the clock-route report with its fault copies, the clock-network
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
| `rtl/`, `model/`, `tb/` | RTL of release 2.3, reference model and SRAM model, testbench |
| `eco/` | release 2.1's metal-only change, which runs at commit a55db06 |
| `constraints/` | functional and scan-shift SDC |
| `flow/` | floorplan, macros, pin table, grid, scan, clock entry, port skew, routing, routed repair, metal-only change and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and its settings, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle, reset and fix benches, faults of the reset logic and of the fixes, port-trace check and its listed runs, idle SRAM watch, mutant proof |
