include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "eco/asrc_reset_eco.json"

# Release 1.3 is a functional ECO of release 1.2: the reset patch in eco/
# on a copy of 1.2's RTL (make reset-rtl), its synthesis as the reference
# (make reset-synth), and the netlist change on 1.2's routed layout
# (make reset-eco), which checks its start against the recorded hash.
[files]
synth = "build/asrc/reset_eco/synth/asrc.v"
def = "build/asrc/reset_eco/asrc.def"
gds = "build/asrc/reset_eco/asrc.gds"

[frozen]
start = "build/asrc/eco/asrc.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO of release 1.2: seven new cells in the filler of rows beside the AXI slave's ready flops and the lock-count flops, with no start cell moved and no clock-tree cell or sink changed"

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

# The ECO's own targets: the closure margins of port skew and clock pins, and
# the cells that the netlist change may touch
[[goal]]
figure = "port_skew_ns"
max = 0.45

[[goal]]
figure = "clock_slew_ps"
max = 140

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults in the reset patch: each is planted in eco/reset.patch, and the
# patched copy of the RTL, or its synthesized netlist, must fail the
# project's own check that stands behind that part of the patch
[[fault]]
name = "ready_reset_cfg_only"
patch = "tests/faults/ready_reset_cfg_only.patch"
build = "make reset-rtl"
command = "make check-reset-bench-rtl"
says = "BENCH FAIL"

[[fault]]
name = "ready_reset_core_only"
patch = "tests/faults/ready_reset_core_only.patch"
build = "make reset-rtl"
command = "make check-reset-bench-rtl"
says = "BENCH FAIL"

[[fault]]
name = "lock_count_async"
patch = "tests/faults/lock_count_async.patch"
build = "make reset-rtl reset-synth"
command = "make check-slave-reads-synth"
says = "cleared asynchronously"
needs = ["build/grade/sky130_fd_sc_hd__ss_100C_1v60_long_life.lib"]
