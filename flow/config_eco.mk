# Repair on the routed design, before the fill cells (flow/eco.tcl)

export PRE_FILLCELL_TCL = $(PROJECT)/flow/eco.tcl
export ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 0.1
