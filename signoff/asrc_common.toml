# Settings of the block's sign-off: macros,
# modes, inserted scan, power feed points, structure and crossings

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

# The chip's grid joins the block only at the west and east ends of the met5
# straps, at a pitch of 41.4 um for each rail, so drop is analysed from there
# alone.
# Feed points (written by scripts/power_sources.py from the floorplan DEF)
[power]
sources.VDD = [
  ["met5", 1.00, 52.28], ["met5", 3288.92, 52.28], ["met5", 1.00, 93.68], ["met5", 3288.92, 93.68],
  ["met5", 1.00, 135.08], ["met5", 3288.92, 135.08], ["met5", 1.00, 176.48], ["met5", 3288.92, 176.48],
  ["met5", 1.00, 217.88], ["met5", 3288.92, 217.88], ["met5", 1.00, 259.28], ["met5", 3288.92, 259.28],
  ["met5", 1.00, 300.68], ["met5", 3288.92, 300.68], ["met5", 1.00, 342.08], ["met5", 3288.92, 342.08],
  ["met5", 1.00, 383.48], ["met5", 3288.92, 383.48], ["met5", 1.00, 424.88], ["met5", 3288.92, 424.88],
  ["met5", 1.00, 466.28], ["met5", 3288.92, 466.28], ["met5", 1.00, 507.68], ["met5", 3288.92, 507.68],
  ["met5", 1.00, 549.08], ["met5", 3288.92, 549.08], ["met5", 1.00, 590.48], ["met5", 3288.92, 590.48],
  ["met5", 1.00, 631.88], ["met5", 3288.92, 631.88], ["met5", 1.00, 673.28], ["met5", 3288.92, 673.28],
  ["met5", 1.00, 714.68], ["met5", 3288.92, 714.68], ["met5", 1.00, 756.08], ["met5", 3288.92, 756.08],
  ["met5", 1.00, 797.48], ["met5", 3288.92, 797.48], ["met5", 1.00, 838.88], ["met5", 3288.92, 838.88],
  ["met5", 1.00, 880.28], ["met5", 3288.92, 880.28], ["met5", 1.00, 921.68], ["met5", 3288.92, 921.68],
  ["met5", 1.00, 963.08], ["met5", 3288.92, 963.08], ["met5", 1.00, 1004.48], ["met5", 3288.92, 1004.48],
  ["met5", 1.00, 1045.88], ["met5", 3288.92, 1045.88], ["met5", 1.00, 1087.28], ["met5", 3288.92, 1087.28],
  ["met5", 1.00, 1128.68], ["met5", 3288.92, 1128.68], ["met5", 1.00, 1170.08], ["met5", 3288.92, 1170.08],
  ["met5", 1.00, 1211.48], ["met5", 3288.92, 1211.48], ["met5", 1.00, 1252.88], ["met5", 3288.92, 1252.88],
  ["met5", 1.00, 1294.28], ["met5", 3288.92, 1294.28], ["met5", 1.00, 1335.68], ["met5", 3288.92, 1335.68],
  ["met5", 1.00, 1377.08], ["met5", 3288.92, 1377.08], ["met5", 1.00, 1418.48], ["met5", 3288.92, 1418.48],
  ["met5", 1.00, 1459.88], ["met5", 3288.92, 1459.88], ["met5", 1.00, 1501.28], ["met5", 3288.92, 1501.28],
  ["met5", 1.00, 1542.68], ["met5", 3288.92, 1542.68], ["met5", 1.00, 1584.08], ["met5", 3288.92, 1584.08],
  ["met5", 1.00, 1625.48], ["met5", 3288.92, 1625.48], ["met5", 1.00, 1666.88], ["met5", 3288.92, 1666.88],
  ["met5", 1.00, 1708.28], ["met5", 3288.92, 1708.28], ["met5", 1.00, 1749.68], ["met5", 3288.92, 1749.68],
  ["met5", 1.00, 1791.08], ["met5", 3288.92, 1791.08], ["met5", 1.00, 1832.48], ["met5", 3288.92, 1832.48],
  ["met5", 1.00, 1873.88], ["met5", 3288.92, 1873.88], ["met5", 1.00, 1915.28], ["met5", 3288.92, 1915.28],
  ["met5", 1.00, 1956.68], ["met5", 3288.92, 1956.68], ["met5", 1.00, 1998.08], ["met5", 3288.92, 1998.08],
  ["met5", 1.00, 2039.48], ["met5", 3288.92, 2039.48], ["met5", 1.00, 2080.88], ["met5", 3288.92, 2080.88],
  ["met5", 1.00, 2122.28], ["met5", 3288.92, 2122.28], ["met5", 1.00, 2163.68], ["met5", 3288.92, 2163.68],
]
sources.VSS = [
  ["met5", 1.00, 31.58], ["met5", 3288.92, 31.58], ["met5", 1.00, 72.98], ["met5", 3288.92, 72.98],
  ["met5", 1.00, 114.38], ["met5", 3288.92, 114.38], ["met5", 1.00, 155.78], ["met5", 3288.92, 155.78],
  ["met5", 1.00, 197.18], ["met5", 3288.92, 197.18], ["met5", 1.00, 238.58], ["met5", 3288.92, 238.58],
  ["met5", 1.00, 279.98], ["met5", 3288.92, 279.98], ["met5", 1.00, 321.38], ["met5", 3288.92, 321.38],
  ["met5", 1.00, 362.78], ["met5", 3288.92, 362.78], ["met5", 1.00, 404.18], ["met5", 3288.92, 404.18],
  ["met5", 1.00, 445.58], ["met5", 3288.92, 445.58], ["met5", 1.00, 486.98], ["met5", 3288.92, 486.98],
  ["met5", 1.00, 528.38], ["met5", 3288.92, 528.38], ["met5", 1.00, 569.78], ["met5", 3288.92, 569.78],
  ["met5", 1.00, 611.18], ["met5", 3288.92, 611.18], ["met5", 1.00, 652.58], ["met5", 3288.92, 652.58],
  ["met5", 1.00, 693.98], ["met5", 3288.92, 693.98], ["met5", 1.00, 735.38], ["met5", 3288.92, 735.38],
  ["met5", 1.00, 776.78], ["met5", 3288.92, 776.78], ["met5", 1.00, 818.18], ["met5", 3288.92, 818.18],
  ["met5", 1.00, 859.58], ["met5", 3288.92, 859.58], ["met5", 1.00, 900.98], ["met5", 3288.92, 900.98],
  ["met5", 1.00, 942.38], ["met5", 3288.92, 942.38], ["met5", 1.00, 983.78], ["met5", 3288.92, 983.78],
  ["met5", 1.00, 1025.18], ["met5", 3288.92, 1025.18], ["met5", 1.00, 1066.58], ["met5", 3288.92, 1066.58],
  ["met5", 1.00, 1107.98], ["met5", 3288.92, 1107.98], ["met5", 1.00, 1149.38], ["met5", 3288.92, 1149.38],
  ["met5", 1.00, 1190.78], ["met5", 3288.92, 1190.78], ["met5", 1.00, 1232.18], ["met5", 3288.92, 1232.18],
  ["met5", 1.00, 1273.58], ["met5", 3288.92, 1273.58], ["met5", 1.00, 1314.98], ["met5", 3288.92, 1314.98],
  ["met5", 1.00, 1356.38], ["met5", 3288.92, 1356.38], ["met5", 1.00, 1397.78], ["met5", 3288.92, 1397.78],
  ["met5", 1.00, 1439.18], ["met5", 3288.92, 1439.18], ["met5", 1.00, 1480.58], ["met5", 3288.92, 1480.58],
  ["met5", 1.00, 1521.98], ["met5", 3288.92, 1521.98], ["met5", 1.00, 1563.38], ["met5", 3288.92, 1563.38],
  ["met5", 1.00, 1604.78], ["met5", 3288.92, 1604.78], ["met5", 1.00, 1646.18], ["met5", 3288.92, 1646.18],
  ["met5", 1.00, 1687.58], ["met5", 3288.92, 1687.58], ["met5", 1.00, 1728.98], ["met5", 3288.92, 1728.98],
  ["met5", 1.00, 1770.38], ["met5", 3288.92, 1770.38], ["met5", 1.00, 1811.78], ["met5", 3288.92, 1811.78],
  ["met5", 1.00, 1853.18], ["met5", 3288.92, 1853.18], ["met5", 1.00, 1894.58], ["met5", 3288.92, 1894.58],
  ["met5", 1.00, 1935.98], ["met5", 3288.92, 1935.98], ["met5", 1.00, 1977.38], ["met5", 3288.92, 1977.38],
  ["met5", 1.00, 2018.78], ["met5", 3288.92, 2018.78], ["met5", 1.00, 2060.18], ["met5", 3288.92, 2060.18],
  ["met5", 1.00, 2101.58], ["met5", 3288.92, 2101.58], ["met5", 1.00, 2142.98], ["met5", 3288.92, 2142.98],
  ["met5", 1.00, 2184.38], ["met5", 3288.92, 2184.38],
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
