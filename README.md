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

**Status: not signed off to every target.** The whole sign-off of the release
build ended `SIGNOFF PASS asrc: 29 passed` (setup, hold, port skew, clock-pin
transitions, DRC, LVS, IR drop, antennas, equivalence, gate-level
simulation, bench, coverage and mutants among them). Three items stay open
in `signoff/pending`, each with its figure and cause: idle power is
17.5% of full load against 15%; the clock-route report finds 2 met2
pin-access pieces of 1.02 um at the root gates' pins on the 18 root clock
nets; and the grade's 0.40 ns clock-network transition, which the
project's own check (`make check-clock-slew`) meets at every corner, is not
judged by the sign-off's electrical check. The project checks
(`make -k checks`) fail on idle power alone.

## Targets and results

Every figure below comes from one clean build: a fresh clone of commit
4bc1f8a with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`
(recorded in `runs/signoff.csv`), then `make handoff`. Its routed DEF equals
that of route-36 byte for byte, so the run records in `runs/` that name
route-36 describe it. Bench figures come from the sign-off's bench and
mutant runs of the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, OCV and aging derate | slack >= 0 | +0.350 ns | sign-off, release build |
| Hold, all corners | slack >= 0 | +0.137 ns at ff_n40C_1v95 | sign-off, release build |
| Scan shift setup at 25 MHz | slack >= 0 | +4.370 ns | sign-off, release build |
| Frame time, 16 x 64 / lanes + 16 cycles | <= 144 cycles | 143 cycles, 8 lanes | sign-off bench, release build |
| Data transition and load, long-life grade | <= 0.75 ns, Liberty loads | 0 pins over | sign-off, release build |
| Clock-pin transition at tt (closure margin 140 ps) | <= 150 ps | 100.8 ps | sign-off, release build |
| Port-register skew of clk_core at ss (closure margin 0.45 ns) | <= 0.5 ns | 0.222 ns, 708 port registers | sign-off, release build |
| Clock-network transition, long-life grade | <= 0.40 ns | 0 of 8,849 pins over at ss, tt and ff, worst 0.370 ns at ss | `make check-clock-slew`, release build |
| Root clock nets on met3/met4 at double width | 0 faults | 2 faults, met2 pin accesses of 1.02 um (open) | `make clock-route-report`, release build |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.193% VDD, 0.191% VSS | sign-off, release build |
| Idle standard-cell power (closure aim 13%) | <= 15% of full load | 17.5% (open) | `make check-power`, release build |
| Flops behind clock gates | >= 85% | 99.4% | `make check-gating`, release build |
| Synthesized size | <= 55,500 cells (1.5 x 37,000) | 28,162, buffers and ties aside | sign-off, release build |
| Die outline of the freeze | <= 7,239,404 um2 | 7,239,404 um2 (3,289.92 x 2,200.48 um) | sign-off goal, release build |
| DRC, LVS, routing, antennas | clean | 0, clean, 0, 0 | sign-off, release build |
| Coverage, lines and branches | >= 90% | 98.4% and 96.3% | sign-off, release build |
| Mutants, all and control logic | >= 85%, >= 70% | 27 of 30, 20 of 20 | sign-off, release build |
| Equivalence, crossings, gate-level simulation | pass | pass (6, 6 and 24 items) | sign-off, release build |

## What is closed and what is open

Closed: the specification and interface, the reference model and the
twelve-run testbench, the RTL and its freeze (commit c89c085, the last change
to `rtl/`), functional setup and hold at every corner, scan-shift timing,
port-register skew and clock-pin transitions with the closure margins, the
grade's clock-network transitions by the project's own check, equivalence
with the synthesized netlist and the RTL, crossings, DRC, LVS, routing,
antennas, IR drop, gate-level simulation, coverage and mutants, data
transitions and loads, scan shift through all eight chains, the power-up
check of the control outputs, the clock-gating share, the feed-point check,
and the hand-off views with their checks. Run records in `runs/` give each
change with its before-and-after figures; the last rounds are
`runs/2026-12-21_closure.rst` (route-22 to route-31),
`runs/2026-12-21_clock_network.rst` (route-33 to route-36) and
`runs/2026-12-21_bench_mutants.rst`.

Closed in the last rounds:

- Clock-network transitions: 90 pins over the grade's 0.40 ns at the slow
  corner on route-31 (worst 0.658 ns), none at any corner on the release
  build (worst 0.370 ns at ss). The tree builder takes only clkbuf_8/16
  and clkinv_8/16 for its inner cells, each at a fifth of its load limit,
  a repeater at the centre of the root gates drives their branches, each
  tree's first buffer stands within 60 um of its gate, and port-skew taps
  that climb to one net get hubs.
- Port skew from 0.545 ns (route-21) to 0.222 ns and the slowest clock pin from
  152.1 ps to 100.8 ps, with clk_ain's port registers now balanced too
  (0.090 ns at ss).
- The reset inputs: every repair had cut `rst_core_n` into single-fanout
  buffers (about 100 in route-20, which failed sign-off by 11.8 ns). Each
  reset input now has one `buf_16` and fixed repeaters that no repair
  touches.
- Idle power from 22.2% to about 17% on extracted parasitics (route-21 to
  route-31): the frame timer and the cells that take its low count in a box
  beside the root gates, and the always-on set on one driver and held to the
  mean.
- Mutants: 92 and 93 are caught by new bench cases, 19 is proved equal to the
  design (`make check-mutant-proof`), and 20 and 23 are caught by the idle
  SRAM watch (`make check-idle-srams`), which runs outside the sign-off's
  bench because that bench may not reach inside the design. The sign-off
  still counts 19, 20 and 23 as survivors (27 of 30).
- Scan enable: both sign-off modes hold `scan_en` by case analysis, so its
  tree to the scan-mux selects is timed outside sign-off, by
  `make scan-enable-timing` under the shift constraints with `scan_en` free:
  the latest select sees it 5.759 ns after the port at ss_100C_1v60 and the earliest 0.570 ns after it at ff_n40C_1v95, against the 40 ns shift period, of which the tester budget leaves
  the port 20 ns.

Open, each with its figure and cause in `signoff/pending`. Each of the first
two has had three different attempts, the number after which the closure
plan lets a target stay listed:

- Idle power, 17.5% of full load against 15% (0.949 against 5.420 mW). What stays
  clocked in idle frames is there by design: the output and control root
  gates open for 9.2% and 4.3% of idle cycles, the 1 mm free trunk from the
  north-edge clock entry to the root gates, the forwarded configuration
  clock, and the always-on registers with the cells the frame timer's low
  count drives. The next step is in the RTL (idle frames that skip the
  output stage's slot walk, a root gate of their own for the loops'
  registers). Attempts: the always-on registers gathered (route-10), the
  frame timer boxed beside the root gates (route-22), the always-on set on
  one driver with no repeater on the trunk (route-23 to route-31).
- The clock-route report: two met2 pieces of 1.02 um where the router's
  access to the li1 clock pins of root gates steps between via1 and via2,
  against the report's 1.0 um pin-access allowance. Attempts: the root gates
  in boxes 100 um apart (41 faults in route-8 to 4 to 7), clock port pins
  6 um long (route-33b, not kept), and a stage that widens the router's
  narrow met3 and met4 pieces under the root rule after routing (route-34
  to route-36, all of them widened on the release build).
- Clock-network transitions, a row that starts with `tool:`: the sign-off's
  electrical check (signoff 1.6d) holds the pins of a propagated clock tree
  to the data limit and names no clock-network pin, so
  `make check-clock-slew` stands in. It passes on the release build.

Weaknesses left listed:

- Interface cases that no bench run covers, listed in *Fulda-ASRC
  interface*, Where requests meet, and in *Fulda-ASRC design review*.
- The lock count behind `STATUS.locked` is cleared at once by `rst_core_n`,
  while the configuration slave can still read it for two cycles.
- The idle rework of the RTL (root gates on clk_ain and the configuration
  clock, the block-held frame timer) changed what runs in idle and has had
  no review of its own.
- The hand-off models read the reset ports up to 3 ns better than flat
  timing; the integration notes say to take flat timing for them.
- Pin positions come from the placer within each side's region: 234 of 354
  signal pins moved between route-21 and route-31, and the placement has not
  changed since, so the chip takes them from the release abstract.
- The shift SDC keeps clk_ain and clk_core as unrelated tester clocks, and
  paths through the SRAMs are estimates, since their views are typical only.
- Clock-network transitions are judged by the project's own check only,
  and 15 clock-network pins of the release build, on two tree nets, stand
  within 0.04 ns of the 0.40 ns limit at the slow corner (worst 0.370 ns).

## Release 1.0

Release 1.0 is the commit that carries this README. Its RTL, constraints
and flow are those of commit 4bc1f8a, from which the release build was made;
later commits add records and documents. The block is released with the
open items above and is not signed off to them.
`signoff run signoff/asrc.toml --release` on the release build applies the
release bars and ended `SIGNOFF PASS asrc: 30 passed; not applicable:
frozen, rebuilt, levels, faults`. Those bars cover the sign-off's own
checks, and all of them passed. The three open items are the project's
own rows in `signoff/pending`, which that command does not judge, so the
verdict does not close them.

To rebuild it, from a fresh clone with an empty `build/`:

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The first builds the block from the RTL to GDS (about 17 minutes with the
flow's four threads), runs the whole sign-off (about an hour with four
jobs) and the project's checks; the second writes and checks the hand-off
views. The layout repeats exactly at the flow's fixed thread count: the
release build reproduced route-36's routed DEF byte for byte.

## Building and testing

The test command is

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks, the
flow through global placement with its constraint, macro, supply, floorplan
and scan checks, an equivalence proof of that netlist against the RTL, and
the early sign-off of the placed design. `.ci/run` installs what it needs and
calls it.

From a clean checkout, `make signoff` builds the block to GDS, runs the whole
sign-off and then every project check (`make -k checks`: scan shift through
all eight chains, power-up without unknown control outputs, clock-gating
share, idle power on extracted parasitics, feed points, the idle SRAM watch,
the proof of mutant 19), the clock-route report with its fault case, the
clock-network transition check, the power breakdown and the scan-enable
timing. It exits non-zero while any of these fails. `make handoff` then writes the
hand-off views to `build/handoff/` and checks them (see
*Fulda-ASRC integration notes*). Results go to `build/`, which may be a link
to a cache folder.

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
| `flow/` | floorplan, macros, pins, grid, scan, clock entry, port skew, routing, routed repair and hand-off scripts, long-life grade |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
| `tools/` | tool layer and its README |
| `tests/` | coefficient table, idle SRAM watch, mutant proof |
