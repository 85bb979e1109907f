include = "signoff/asrc.limits.toml"
design = "design.json"

[files]
synth = "build/asrc/synth/asrc.v"
def = "build/asrc/final/asrc.def"
gds = "build/asrc/final/asrc.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_long_life.lef"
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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the scan step ties the test enables of the clock gates that synthesis inferred to test_mode"

# Feed points
# The chip's grid joins the block only at the west and east ends of the met5
# straps, 52 for each rail at a pitch of 41.4 um, so drop is analysed from
# there alone.
[power]
sources.VDD = [
  ["met5", 1.0, 52.28], ["met5", 3277.42, 52.28], ["met5", 1.0, 93.68], ["met5", 3277.42, 93.68],
  ["met5", 1.0, 135.08], ["met5", 3277.42, 135.08], ["met5", 1.0, 176.48], ["met5", 3277.42, 176.48],
  ["met5", 1.0, 217.88], ["met5", 3277.42, 217.88], ["met5", 1.0, 259.28], ["met5", 3277.42, 259.28],
  ["met5", 1.0, 300.68], ["met5", 3277.42, 300.68], ["met5", 1.0, 342.08], ["met5", 3277.42, 342.08],
  ["met5", 1.0, 383.48], ["met5", 3277.42, 383.48], ["met5", 1.0, 424.88], ["met5", 3277.42, 424.88],
  ["met5", 1.0, 466.28], ["met5", 3277.42, 466.28], ["met5", 1.0, 507.68], ["met5", 3277.42, 507.68],
  ["met5", 1.0, 549.08], ["met5", 3277.42, 549.08], ["met5", 1.0, 590.48], ["met5", 3277.42, 590.48],
  ["met5", 1.0, 631.88], ["met5", 3277.42, 631.88], ["met5", 1.0, 673.28], ["met5", 3277.42, 673.28],
  ["met5", 1.0, 714.68], ["met5", 3277.42, 714.68], ["met5", 1.0, 756.08], ["met5", 3277.42, 756.08],
  ["met5", 1.0, 797.48], ["met5", 3277.42, 797.48], ["met5", 1.0, 838.88], ["met5", 3277.42, 838.88],
  ["met5", 1.0, 880.28], ["met5", 3277.42, 880.28], ["met5", 1.0, 921.68], ["met5", 3277.42, 921.68],
  ["met5", 1.0, 963.08], ["met5", 3277.42, 963.08], ["met5", 1.0, 1004.48], ["met5", 3277.42, 1004.48],
  ["met5", 1.0, 1045.88], ["met5", 3277.42, 1045.88], ["met5", 1.0, 1087.28], ["met5", 3277.42, 1087.28],
  ["met5", 1.0, 1128.68], ["met5", 3277.42, 1128.68], ["met5", 1.0, 1170.08], ["met5", 3277.42, 1170.08],
  ["met5", 1.0, 1211.48], ["met5", 3277.42, 1211.48], ["met5", 1.0, 1252.88], ["met5", 3277.42, 1252.88],
  ["met5", 1.0, 1294.28], ["met5", 3277.42, 1294.28], ["met5", 1.0, 1335.68], ["met5", 3277.42, 1335.68],
  ["met5", 1.0, 1377.08], ["met5", 3277.42, 1377.08], ["met5", 1.0, 1418.48], ["met5", 3277.42, 1418.48],
  ["met5", 1.0, 1459.88], ["met5", 3277.42, 1459.88], ["met5", 1.0, 1501.28], ["met5", 3277.42, 1501.28],
  ["met5", 1.0, 1542.68], ["met5", 3277.42, 1542.68], ["met5", 1.0, 1584.08], ["met5", 3277.42, 1584.08],
  ["met5", 1.0, 1625.48], ["met5", 3277.42, 1625.48], ["met5", 1.0, 1666.88], ["met5", 3277.42, 1666.88],
  ["met5", 1.0, 1708.28], ["met5", 3277.42, 1708.28], ["met5", 1.0, 1749.68], ["met5", 3277.42, 1749.68],
  ["met5", 1.0, 1791.08], ["met5", 3277.42, 1791.08], ["met5", 1.0, 1832.48], ["met5", 3277.42, 1832.48],
  ["met5", 1.0, 1873.88], ["met5", 3277.42, 1873.88], ["met5", 1.0, 1915.28], ["met5", 3277.42, 1915.28],
  ["met5", 1.0, 1956.68], ["met5", 3277.42, 1956.68], ["met5", 1.0, 1998.08], ["met5", 3277.42, 1998.08],
  ["met5", 1.0, 2039.48], ["met5", 3277.42, 2039.48], ["met5", 1.0, 2080.88], ["met5", 3277.42, 2080.88],
  ["met5", 1.0, 2122.28], ["met5", 3277.42, 2122.28], ["met5", 1.0, 2163.68], ["met5", 3277.42, 2163.68],
]
sources.VSS = [
  ["met5", 1.0, 31.58], ["met5", 3277.42, 31.58], ["met5", 1.0, 72.98], ["met5", 3277.42, 72.98],
  ["met5", 1.0, 114.38], ["met5", 3277.42, 114.38], ["met5", 1.0, 155.78], ["met5", 3277.42, 155.78],
  ["met5", 1.0, 197.18], ["met5", 3277.42, 197.18], ["met5", 1.0, 238.58], ["met5", 3277.42, 238.58],
  ["met5", 1.0, 279.98], ["met5", 3277.42, 279.98], ["met5", 1.0, 321.38], ["met5", 3277.42, 321.38],
  ["met5", 1.0, 362.78], ["met5", 3277.42, 362.78], ["met5", 1.0, 404.18], ["met5", 3277.42, 404.18],
  ["met5", 1.0, 445.58], ["met5", 3277.42, 445.58], ["met5", 1.0, 486.98], ["met5", 3277.42, 486.98],
  ["met5", 1.0, 528.38], ["met5", 3277.42, 528.38], ["met5", 1.0, 569.78], ["met5", 3277.42, 569.78],
  ["met5", 1.0, 611.18], ["met5", 3277.42, 611.18], ["met5", 1.0, 652.58], ["met5", 3277.42, 652.58],
  ["met5", 1.0, 693.98], ["met5", 3277.42, 693.98], ["met5", 1.0, 735.38], ["met5", 3277.42, 735.38],
  ["met5", 1.0, 776.78], ["met5", 3277.42, 776.78], ["met5", 1.0, 818.18], ["met5", 3277.42, 818.18],
  ["met5", 1.0, 859.58], ["met5", 3277.42, 859.58], ["met5", 1.0, 900.98], ["met5", 3277.42, 900.98],
  ["met5", 1.0, 942.38], ["met5", 3277.42, 942.38], ["met5", 1.0, 983.78], ["met5", 3277.42, 983.78],
  ["met5", 1.0, 1025.18], ["met5", 3277.42, 1025.18], ["met5", 1.0, 1066.58], ["met5", 3277.42, 1066.58],
  ["met5", 1.0, 1107.98], ["met5", 3277.42, 1107.98], ["met5", 1.0, 1149.38], ["met5", 3277.42, 1149.38],
  ["met5", 1.0, 1190.78], ["met5", 3277.42, 1190.78], ["met5", 1.0, 1232.18], ["met5", 3277.42, 1232.18],
  ["met5", 1.0, 1273.58], ["met5", 3277.42, 1273.58], ["met5", 1.0, 1314.98], ["met5", 3277.42, 1314.98],
  ["met5", 1.0, 1356.38], ["met5", 3277.42, 1356.38], ["met5", 1.0, 1397.78], ["met5", 3277.42, 1397.78],
  ["met5", 1.0, 1439.18], ["met5", 3277.42, 1439.18], ["met5", 1.0, 1480.58], ["met5", 3277.42, 1480.58],
  ["met5", 1.0, 1521.98], ["met5", 3277.42, 1521.98], ["met5", 1.0, 1563.38], ["met5", 3277.42, 1563.38],
  ["met5", 1.0, 1604.78], ["met5", 3277.42, 1604.78], ["met5", 1.0, 1646.18], ["met5", 3277.42, 1646.18],
  ["met5", 1.0, 1687.58], ["met5", 3277.42, 1687.58], ["met5", 1.0, 1728.98], ["met5", 3277.42, 1728.98],
  ["met5", 1.0, 1770.38], ["met5", 3277.42, 1770.38], ["met5", 1.0, 1811.78], ["met5", 3277.42, 1811.78],
  ["met5", 1.0, 1853.18], ["met5", 3277.42, 1853.18], ["met5", 1.0, 1894.58], ["met5", 3277.42, 1894.58],
  ["met5", 1.0, 1935.98], ["met5", 3277.42, 1935.98], ["met5", 1.0, 1977.38], ["met5", 3277.42, 1977.38],
  ["met5", 1.0, 2018.78], ["met5", 3277.42, 2018.78], ["met5", 1.0, 2060.18], ["met5", 3277.42, 2060.18],
  ["met5", 1.0, 2101.58], ["met5", 3277.42, 2101.58], ["met5", 1.0, 2142.98], ["met5", 3277.42, 2142.98],
]

# Structure
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers and window words are 32 bits wide, so the byte offset within a word is ignored"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.write_pointer", "u_input.u_fifo.read_pointer"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.overflow_ain"]
reason = "FIFO overflow event as a toggle, held until the next event, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.entries"]
reason = "FIFO words are read only once the synchronized Gray write pointer shows them written, and are not written again before the synchronized read pointer frees them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ain_n", "rst_cfg_n"]
reason = "each reset port reaches only its reset synchronizer and the two-stage synchronizers that block the FIFO and the clk_cfg divider in the other domains"
