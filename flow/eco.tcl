# Timing repair on the routed design, before the fill cells
#
# Global-route parasitics misjudge the routed design by up to a few tenths
# of a nanosecond either way, so the last setup misses and slow edges are
# mended here, on extracted parasitics: the repair resizes and buffers,
# routes the touched nets again and extracts again, and undoes any round
# that loses (tools/layout_commands.tcl). The scan enable is held low, as
# in the functional mode of sign-off, so that the repair spends nothing on
# shift paths, which the shift mode times at its own period. Hold is not
# repaired here; sign-off times it at the fast corner.

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Data edges get a tighter limit for the repair alone. The repair's
# extraction had one history SRAM's data input inside 0.75 ns where the
# sign-off read 0.7527 and 0.7513 ns (route-25, route-30), and the repair's
# slew rounds run only where a limit is broken.
set_max_transition $::env(ECO_DATA_SLEW) [current_design]

# Via resistance of the kit's Magic technology file, in ohms a cut, which
# the extraction rules lack
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The repair itself, with the tool layer's procedure
source $::env(LAYOUT_COMMANDS)
layout_routed_repair $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_RC_RULES) \
  $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)

set_max_transition $::env(GRADE_DATA_SLEW) [current_design]

utl::info FLW 996 "after the routed repair:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports scan_en]

# Other nets moved off the root rule's spacing, then the root clock wires
# at the rule's width, after the last routing
source $::env(CLOCK_CLEARANCE_TCL)
source $::env(CLOCK_WIDEN_TCL)
