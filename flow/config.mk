# Layout settings for the stock flow, by stage

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/..)
GRADE := $(PROJECT)/build/grade

export DESIGN_NAME = asrc
export DESIGN_NICKNAME = asrc
export PLATFORM = sky130hd
export WORK_HOME = $(PROJECT)/build/asrc/flow
export NUM_CORES = 8
export OR_SEED = 1

# Netlist, constraints and views
# The long-life copies of the kit's views stand in for the stock ones.
export SYNTH_NETLIST_FILES = $(PROJECT)/build/asrc/synth/asrc.v
export SDC_FILE = $(PROJECT)/constraints/asrc_func.sdc
export ADDITIONAL_LEFS = $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_long_life.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(GRADE)/sky130_fd_sc_hd__ss_100C_1v60_long_life.lib \
  $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_long_life.lib
export FAST_LIB_FILES = $(GRADE)/sky130_fd_sc_hd__ff_n40C_1v95_long_life.lib \
  $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_long_life.lib
export ADDITIONAL_LIBS = $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_long_life.lib

# Floorplan
# The core is 1.5:1 and sized so that the cells of the scan netlist and the
# ten SRAMs fill 45% of it: 361,515 um2 of cells with every flop at its scan
# twin's area, plus 2,845,385 um2 of SRAMs, over 7,123,717 um2 of core
# (scripts/floorplan_size.py on the synthesized netlist of the RTL freeze).
# Core and die edges lie on the site and row grid, with a margin of about
# 10 um for the pins.
export CORE_AREA = 10.12 10.88 3279.80 2189.60
export DIE_AREA = 0 0 3289.92 2200.48

# Macros and guides
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export MACRO_INSET = 15
export MACRO_GAP = 40
export MACRO_HALO = 5
export LANE_BAND = 140
export HISTORY_SRAM_REGEX = ^u_history/[^0-9]*([0-9]+)
export COEF_EVEN_REGEX = ^u_coef/.*even
export COEF_ODD_REGEX = ^u_coef/.*odd
export LANE_REGEX = ^u_array/[^/]*lane[^0-9/]*([0-9]+)
export FLOP_REGEX = __s?e?df
# Frame timer's box: its north-east corner in um from the centre of the
# root gates, and the share of the box that its cells fill
export TIMER_OFFSET_X = -70
export TIMER_OFFSET_Y = -60
export TIMER_DENSITY = 0.5
export TIMER_LOW_COUNT = ^u_control/u_timer/time_low
# Distance between the root clock gates' boxes, in um
export ROOT_GATE_SPACING = 50

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scan_stitch.tcl
export SYNC_FIRST_REGEX = stages\[0\]
# Always-on flops that switch in idle, in their order at the head of their
# chain: the low count, the rest of the frame timer, the clk_cfg toggle, and
# then the input FIFO's synchronizers, which share the toggle's clock net.
# The rest follow by name. The port-skew step delays the timer and the reset
# synchronizers to the mean clock arrival, so the toggle's output, which
# keeps no hold buffer, fed a reset synchronizer 2.5 ns later in shift
# (route-39).
export SCAN_ALWAYS_ON_ORDER = ^u_control/u_timer/time_low ^u_control/u_timer/ ^u_clocks/cfg_phase ^u_input/u_fifo/

# Spare cells
# The islands of the plan are placed beside their logic after the first
# global placement, ahead of the chain stitch, which takes their flops.
# The clearance keeps them off each SRAM's halo and read capture strips.
export SPARE_TCL = $(PROJECT)/flow/spares.tcl
export SPARE_PLAN = $(PROJECT)/flow/spare_plan.tsv
export SPARE_SRAM_CLEARANCE = 40
export SPARE_DENSITY = 0.5
export SPARE_TIE_LOADS = 16
# Islands that may stand inside the guide of their own logic. The lanes and
# the interpolator fill guides between SRAMs and stop in idle. The output
# stage also sends the beats of idle frames, and an island in its midst
# lengthens nets that switch then: the output gate's tree drew 33.7 uW in
# idle with the island inside (lay40-3), 26.5 and 29.6 uW with it outside
# (rel23-3, lay40-5). Outside, the island stands 175 um from the logic's
# trial centre, inside the plan's 200 um.
export SPARE_GUIDE_ISLANDS = ^(lane[0-9]+|interpolator)$$

# Taps, grid and pins
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/pdn_pins.tcl
export CLOCK_CORRIDOR = 10
# Every signal pin is fixed at its release 1.0 position before the stock
# pin placement, which then finds nothing left to place.
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/pins.tcl
export PIN_TABLE = $(PROJECT)/flow/pins_release_1_0.tsv

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(PROJECT)/flow/fastroute.tcl

# Later stages
# Each stage's settings stand in their own file, so that a change there
# restarts the build from that stage.
include $(PROJECT)/flow/config_cts.mk
include $(PROJECT)/flow/config_route.mk
include $(PROJECT)/flow/config_final.mk
