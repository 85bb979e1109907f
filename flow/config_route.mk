# Routing settings

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl
export CLOCK_RULE_TCL = $(PROJECT)/flow/grade/clock_rule.tcl

# Tree cells whose output net has an edge over this, in ns at the slow
# corner on global-route parasitics, take the strongest cell of their kind.
# The sign-off's extraction read about 1.2 times the edge found here.
export CLOCK_TREE_EDGE = 0.30

# Farthest move in x, in um, of a root clock sink into a free gap of a
# flipped row after legalization
export ROOT_SINK_REACH = 20

# Port skew
# Every register on a port path within 0.2 ns of the mean clock arrival at
# the slow corner (the grade allows 0.5), on global-route parasitics;
# later than the mean by 0.3 ns, a register climbs its tree. Delay cells with
# their delay at the slow corner in ns, longest first.
export PORT_SKEW_TCL = $(PROJECT)/flow/port_skew.tcl
# The procedures that the constraints source for their port budgets
export CLOCK_ARRIVAL_HELPER = /opt/signoff/sdc.tcl
export PORT_SKEW_CLOCKS = clk_core clk_ain
export PORT_SKEW_WINDOW = 0.2
export PORT_SKEW_LATE_WINDOW = 0.3
export PORT_SKEW_ROUNDS = 8
export PORT_SKEW_PARASITICS = -global_routing
export PORT_SKEW_DRIVER_CELL = sky130_fd_sc_hd__clkbuf_4
# Driver of an early group of more registers than this. The always-on
# group, 15 registers in the timer's box and the rows beside it, had edges
# of 159 ps at the typical corner behind a clkbuf_8 (route-27).
export PORT_SKEW_DRIVER_SINKS = 6
# Driver of an early group spread wider than this, as the half perimeter
# in um. Three reference captures 159 um apart behind a clkbuf_4 had edges
# of 136 ps at the typical corner (rel23-1).
export PORT_SKEW_DRIVER_SPAN = 100
export PORT_SKEW_LARGE_DRIVER_CELL = sky130_fd_sc_hd__clkbuf_16
export PORT_SKEW_DRIVER_DELAY = 0.25
export PORT_SKEW_TAP_CELL = sky130_fd_sc_hd__clkbuf_8
export PORT_SKEW_HUB_TAPS = 6
export PORT_SKEW_ROOT_GATES = ^u_clocks/u_[a-z_]+_gate/u_cell$$
export PORT_SKEW_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_1 0.82 sky130_fd_sc_hd__clkdlybuf4s25_1 0.47 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.33 sky130_fd_sc_hd__clkbuf_2 0.16
export PORT_SKEW_SKIPPED_INPUTS = clk_core clk_ain scan_en test_mode
export PORT_SKEW_SKIPPED_OUTPUTS = clk_cfg_out
# Registers held to the mean besides the port registers, for each clock: the
# clk_core reset synchronizers and the frame timer's ungated registers, and
# the timer's own clock gates with the registers behind them; on clk_ain,
# the write side's synchronizer of the core reset release, which the core
# reset clears and which stood 1.40 ns ahead of the mean at the slow corner
# (route-33)
export PORT_SKEW_ALSO_clk_core = ^u_clocks/u_(core_reset|core_sreset|both_reset_sync)/|^u_control/u_timer/(time_low|tick|frame_check|frame_start)
export PORT_SKEW_ALSO_GATES_clk_core = ^u_control/u_timer/u_(time|phase)_gate/u_cell$$
export PORT_SKEW_ALSO_clk_ain = ^u_input/u_fifo/u_core_release_write/

# Hold margin of the repair at global routing. At 0.05 (route-17) the
# repair still put in about 1,300 hold buffers on this placement, and global
# routing failed at the first two history SRAMs.
export GRT_HOLD_SLACK_MARGIN = 0.1

# Repair and antennas
# global_route_repair.tcl repairs in place of the flow's own step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route_repair.tcl
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Repair on the routed design, in a file of its own so that a change there
# restarts the build from detailed routing
include $(PROJECT)/flow/config_eco.mk
