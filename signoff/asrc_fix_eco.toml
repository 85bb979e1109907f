include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "eco/asrc_fix_eco.json"

# Release 2.1 is a metal-only change of release 2.0: the fixes of
# eco/fixes.patch on a copy of rtl/ (make fix-rtl), its synthesis as the
# reference (make fix-synth), and the netlist change wired into 2.0's spare
# cells on 2.0's routed layout (make fix-eco), which checks its start
# against the recorded hash.
[files]
synth = "build/asrc/fix_eco/synth/asrc.v"
def = "build/asrc/fix_eco/asrc.def"
gds = "build/asrc/fix_eco/asrc.gds"

[frozen]
start = "build/asrc/final/asrc.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["li1", "via3", "met4", "via4", "met5"]
reason = "metal-only change of release 2.0: spare cells of 2.0 wired in on mcon, met1, met2 and met3, with every cell, the fill, the clock tree, the pins and the grid's met4 and met5 as built"

# Runs at the edges of idle: samples as the input gates close, reference
# pulses around ticks, resets and register access in idle, and long idle
[[extra_bench]]
top = "asrc_idle_tb"
files = ["model/asrc_model_pkg.sv", "tb/asrc_tb_if.sv", "tb/asrc_tb_pkg.sv", "tests/asrc_idle_tb.sv"]
plusargs = [
  "+test=idle_wake +limit_ns=1200000",
  "+test=idle_reference +limit_ns=800000",
  "+test=idle_resets +limit_ns=600000",
  "+test=idle_registers +limit_ns=800000",
  "+test=idle_resume +limit_ns=2500000",
  "+test=idle_hold +limit_ns=2500000",
  "+test=test_mode +limit_ns=100000",
]

# Each reset alone in mid-traffic at every port, at offsets of 0 to 3 cycles
# from the handshake or beat that it cuts
[[extra_bench]]
top = "asrc_reset_tb"
files = ["tests/asrc_reset_tb.sv"]
plusargs = [
  "+test=core_axi +limit_ns=1000000",
  "+test=core_registers +limit_ns=4000000",
  "+test=core_output +limit_ns=1000000",
  "+test=core_input +limit_ns=600000",
  "+test=ain_input +limit_ns=1500000",
  "+test=cfg_axi +limit_ns=1000000",
]

# Failing cases of release 2.0's faults that the change fixes, those that
# need no deposit into the design (make check-fix-bench runs the rest and
# the listed misses)
[[extra_bench]]
top = "asrc_fix_tb"
files = ["tests/asrc_fix_tb.sv"]
defines = ["FIX_BENCH_NO_DEPOSIT"]
plusargs = [
  "+test=r15_sticky_reset_phase0 +limit_ns=500000",
  "+test=r15_sticky_reset_phase1 +limit_ns=500000",
  "+test=r17_reenable_play +limit_ns=2500000",
  "+test=r17_reenable_stopped +limit_ns=3000000",
  "+test=r19_overflow_last +limit_ns=1200000",
]

# The change's own targets: the closure margins of port skew and clock pins,
# and no cell added, removed, moved or resized
[[goal]]
figure = "port_skew_ns"
max = 0.45

[[goal]]
figure = "clock_slew_ps"
max = 140

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults in the reset logic of release 1.3, in rtl/ beneath the fixes, and
# faults that take one fix of the change out of eco/fixes.patch, where the
# fix bench's runs of that fix must fail
[[fault]]
name = "ready_reset_cfg_only"
patch = "tests/faults/ready_reset_cfg_only.patch"
build = "make fix-rtl"
command = "make check-reset-bench-rtl"
says = "BENCH FAIL"

[[fault]]
name = "ready_reset_core_only"
patch = "tests/faults/ready_reset_core_only.patch"
build = "make fix-rtl"
command = "make check-reset-bench-rtl"
says = "BENCH FAIL"

[[fault]]
name = "lock_count_async"
patch = "tests/faults/lock_count_async.patch"
build = "make fix-rtl fix-synth"
command = "make check-slave-reads-synth"
says = "cleared asynchronously"
needs = ["build/grade/sky130_fd_sc_hd__ss_100C_1v60_long_life.lib"]

[[fault]]
name = "fix_r15"
patch = "tests/faults/fix_r15.patch"
build = "make fix-rtl"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r15_sticky_reset_phase0 r15_sticky_reset_phase1'"
says = "BENCH FAIL"

[[fault]]
name = "fix_r16"
patch = "tests/faults/fix_r16.patch"
build = "make fix-rtl"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r16_long_stop r16_restart_short r16_idle_wake'"
says = "BENCH FAIL"

[[fault]]
name = "fix_r17"
patch = "tests/faults/fix_r17.patch"
build = "make fix-rtl"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r17_reenable_play r17_reenable_stopped'"
says = "BENCH FAIL"

[[fault]]
name = "fix_r19"
patch = "tests/faults/fix_r19.patch"
build = "make fix-rtl"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r19_overflow_last'"
says = "BENCH FAIL"
