# Detailed routing, and repair on the routed design before the fill cells

# Via stacks on the pins of the root clock rule's nets, which are routed first
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/route_clock_root.tcl

# Repair (flow/eco.tcl)
export PRE_FILLCELL_TCL = $(PROJECT)/flow/eco.tcl
export ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_ROUNDS = 3
# Setup margin of the repair: its extraction read +0.11 ns on the path from
# out_ready to the output stage's take flag where the sign-off read -0.143
# ns (route-39).
export ECO_SETUP_MARGIN = 0.3
# Slew and capacitance margins of the repair, in percent of each limit: the
# sign-off's extraction read an SRAM data pin at 0.7527 ns where the
# repair's own had it under 0.75 (route-25), and on release 2.0's placement
# a 440 um met4 net across the south SRAM gap (cfg_rready's second repeater)
# at 0.869 ns where the repair's own had every pin under 0.679 ns (int-3).
# A margin of 25% (0.525 ns during the repair) passed the sign-off's
# electrical check on int-5.
export ECO_SLEW_MARGIN = 25
export ECO_CAP_MARGIN = 5
# Data edge limit during the repair, and the grade's limit after it, in ns
export ECO_DATA_SLEW = 0.70
export GRADE_DATA_SLEW = 0.75
# Other nets' metal within the root rule's spacing of a rule net, where the
# router counts only the layer's spacing (line ends and corners), routed
# again, up to this many rounds
export CLOCK_CLEARANCE_TCL = $(PROJECT)/flow/clock_clearance.tcl
export CLOCK_CLEARANCE_ROUNDS = 3
# Narrow pieces of the root clock wires widened after the repair
export CLOCK_WIDEN_TCL = $(PROJECT)/flow/clock_widen.tcl
