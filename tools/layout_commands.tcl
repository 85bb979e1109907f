# Layout steps that use laypnr's own commands
#
# The flow's hooks in flow/ keep to OpenROAD's commands. Where a step needs a
# command or option that only laypnr has, the hook calls one of these
# procedures, which tools.mk makes known through LAYOUT_COMMANDS. Another
# layout tool takes these steps by a file of its own in place of this one.

# Routing layers of single nets. laypnr's global router holds its clock layer
# range (set_routing_layers -clock) only for nets that reach no register or
# gate clock pin, so each root clock net gets the range of its own.
proc layout_net_layers {nets range} {
  set_net_routing -layers $range $nets
}

# Timing and limits repaired on the routed design: laypnr repairs on
# extracted parasitics, routes the touched nets again, extracts again and
# undoes a round that loses. Hold is left to sign-off.
proc layout_routed_repair {rounds setup_margin rules slew_margin cap_margin} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# Routing rule violations of the routed design, counted by laypnr's router,
# which routes nothing with -check_only; the report lists one violation in
# each block that begins with "violation type".
proc layout_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Opens, dead ends and rings of the wiring, by metal alone, counted by
# laypnr's wiring check
proc layout_wiring_faults {} {
  return [check_wiring]
}

# Options of detailed_route that route the given nets first, in the order
# given, and let them give way last. laypnr lets such nets follow slack in
# their layers and spacing while timing is on, and holds them to their
# guides' layers and away from their neighbours only with -no_timing, which
# holds for the whole call.
proc layout_first_nets_args {nets} {
  return [list -first_nets [join $nets] -no_timing]
}
