include = "signoff/asrc.limits.toml"
design = "design.json"

[files]
synth = "build/asrc/synth/asrc.v"
def = "build/asrc/final/asrc.def"
gds = "build/asrc/final/asrc.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/asrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_shift.sdc"]

# The kit's SRAM Liberty limits the address and mask slew to 0.04 ns, which
# no driving cell meets; the long-life copy drops it and the SDC's limits hold.
[[timing.macro_pin]]
name = ["*/u_macro/addr0", "*/u_macro/addr1", "*/u_macro/wmask0"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is met by no cell of the kit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"
