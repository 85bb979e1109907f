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
except = [
  "FILLER_384_3826",
  "FILLER_398_3423",
  "FILLER_402_3451",
  "FILLER_407_3453",
  "FILLER_407_3461",
  "FILLER_397_3461",
  "FILLER_387_3393",
  "FILLER_387_3401",
  "FILLER_382_3511",
]
reason = "functional ECO of release 1.2: seven new cells in the filler of rows beside the AXI slave's ready flops and the lock-count flops; the fillers listed under except were taken out where the new cells stand, and no other start cell moved"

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
# (reset bench entry to come)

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
