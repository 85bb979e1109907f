include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "design.json"

[files]
synth = "build/asrc/synth/asrc.v"
def = "build/asrc/eco/asrc.def"
gds = "build/asrc/eco/asrc.gds"

# Release 1.2 is a metal-only ECO of release 1.1: its start is 1.1's routed
# DEF as rebuilt, which the ECO stage checks against the recorded hash
# (flow/release_1_1_def.sha256). The layers listed here must not change, so
# the ECO's wires and vias stay on met1, via, met2, via2 and met3.
[frozen]
start = "build/asrc/final/asrc.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "via3", "met4", "via4", "met5"]
reason = "metal-only ECO of release 1.1 at the root clock nets' pin accesses and one line end"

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
