# Routing settings

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl
export CLOCK_RULE_TCL = $(PROJECT)/flow/grade/clock_rule.tcl

# Repair and antennas
# global_route_repair.tcl repairs in place of the flow's own step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route_repair.tcl
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
