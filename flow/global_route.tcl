# Global routing: capacity, clock rule and padding

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(FASTROUTE_TCL)
source $::env(CLOCK_RULE_TCL)
