include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "design.json"

# Release 2.0 is built in one pass from rtl/ to the routed layout of make final.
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

# Closure margins of port skew and clock pins
[[goal]]
figure = "port_skew_ns"
max = 0.45

[[goal]]
figure = "clock_slew_ps"
max = 140

# Faults in the reset logic of release 1.3: each must fail the project's own
# check that stands behind that part of the RTL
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
