# Fulda-ASRC sign-off targets, from the specification
kind = "block"
kit = "sky130hd"

# planned 37,000 cells; synthesis may reach 1.5 times that
cells = 37000

# ss at 1.60 V and 100 C for setup, ff for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# every active SRAM draws 5 mW
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# signals on met1 to met4, supplies up to met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# long-life grade data-net transition
[timing]
max_slew_ns = 0.75

# functional clocks, 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name = "clk_cfg*"
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.800]

[[timing.clock]]
name = "clk_ain"
modes = ["func"]
period_ns = 40.690
uncertainty_ns = [0.05, 1.221]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# audio in, west
[[timing.port]]
name = "ain_*"
modes = ["func"]
input_ns = [0.0, 18.0]

# reference pulse, timecode and PTP time, north
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 5.3]

# output frames and word-clock strobe, east
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# AXI4-Lite on clk_cfg, south
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# scan ports where the functional SDC times them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
optional = true

# tester budget in shift, half the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads at the block boundary
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# one 16-channel frame in at most 16 x 64 / lanes + 16 cycles
[[goal]]
figure = "frame_cycles_over_bound"
value = "bench_frame_cycles - (1024.0 / bench_lanes + 16.0)"
max = 0

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# outline fixed at RTL freeze, 1.5:1 at 45% starting utilization
# (3,289.92 x 2,200.48 um)
[[goal]]
figure = "die_area_um2"
max = 7239404
