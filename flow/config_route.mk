# Routing settings

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl
export CLOCK_RULE_TCL = $(PROJECT)/flow/grade/clock_rule.tcl

# Antennas
# The SRAM LEF copy carries gate areas on its inputs, so nets into the
# macros are repaired like the others.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/antennas.tcl
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
