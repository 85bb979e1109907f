include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "design.json"

# Release 2.2 is built in one pass from rtl/ to the routed layout of make final.
[files]
synth = "build/asrc/synth/asrc.v"
def = "build/asrc/final/asrc.def"
gds = "build/asrc/final/asrc.gds"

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

# Failing cases of the faults that releases 2.1 and 2.2 fix and of R32, and
# R32's restart after a clock stop, those that need no deposit into the
# design (make check-fix-bench runs the rest)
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
  "+test=r19_overflow_owed +limit_ns=1000000",
  "+test=i1_early_channel0 +limit_ns=20000000",
  "+test=i5_reenter_stopped +limit_ns=2000000",
  "+test=i6_loop_error_reset_power +limit_ns=1000000",
  "+test=i6_loop_error_reset_core +limit_ns=4000000",
  "+test=i7_enable_cut +limit_ns=30000000",
  "+test=i3_half_frame_limit +limit_ns=6000000",
  "+test=i4_loop_lost_frame +limit_ns=20000000",
  "+test=r32_start_late_frame +limit_ns=50000000",
  "+test=r32_clock_stop_restart +limit_ns=55000000",
]

# Closure margins of port skew and clock pins
[[goal]]
figure = "port_skew_ns"
max = 0.45

[[goal]]
figure = "clock_slew_ps"
max = 140

# Faults in the reset logic of release 1.3, and faults that take one fix of
# releases 2.1 to 2.3 out of rtl/: each must fail the project's own check
# that stands behind that part of the RTL
[[fault]]
name = "ready_reset_cfg_only"
patch = "tests/faults/ready_reset_cfg_only.patch"
command = "make check-reset-bench-rtl"
says = "BENCH FAIL"

[[fault]]
name = "ready_reset_core_only"
patch = "tests/faults/ready_reset_core_only.patch"
command = "make check-reset-bench-rtl"
says = "BENCH FAIL"

[[fault]]
name = "lock_count_async"
patch = "tests/faults/lock_count_async.patch"
build = "make synth"
command = "make check-slave-reads-synth"
says = "cleared asynchronously"
needs = ["build/grade/sky130_fd_sc_hd__ss_100C_1v60_long_life.lib"]

[[fault]]
name = "fix_r15"
patch = "tests/faults/fix_r15.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r15_sticky_reset_phase0 r15_sticky_reset_phase1'"
says = "BENCH FAIL"

[[fault]]
name = "fix_r17"
patch = "tests/faults/fix_r17.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r17_reenable_play r17_reenable_stopped'"
says = "BENCH FAIL"

[[fault]]
name = "fix_r19"
patch = "tests/faults/fix_r19.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r19_overflow_last r19_overflow_owed'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item1"
patch = "tests/faults/fix_item1.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='i1_early_channel0'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item2"
patch = "tests/faults/fix_item2.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r16_long_stop r16_restart_short i2_long_stop_fill'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item5"
patch = "tests/faults/fix_item5.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='i5_reenter_stopped'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item6"
patch = "tests/faults/fix_item6.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='i6_loop_error_reset_power i6_loop_error_reset_core'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item7"
patch = "tests/faults/fix_item7.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='i7_enable_cut'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item3"
patch = "tests/faults/fix_item3.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='i3_lanes4_short_frame i3_half_frame_limit'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item4"
patch = "tests/faults/fix_item4.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='i4_loop_lost_frame'"
says = "BENCH FAIL"

[[fault]]
name = "fix_item8"
patch = "tests/faults/fix_item8.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r18_lost_reference i8_lost_reference_long'"
says = "BENCH FAIL"

[[fault]]
name = "fix_r32"
patch = "tests/faults/fix_r32.patch"
command = "make check-fix-bench-rtl FIX_BENCH_RUNS='r32_start_late_frame'"
says = "BENCH FAIL"
