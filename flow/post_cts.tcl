# Timing repair behind the built tree

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the tree only once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree roots beside their gates
# The tree builder puts a tree's first buffer at the centre of its sinks,
# and a clock gate, at most an sdlclkp_4, then drove up to 240 um to it with
# 0.36 ns edges at the slow corner (route-35). The first buffer moves to
# within CTS_ROOT_DISTANCE um of its gate, on the line between them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_0_* [[lindex $loads 0] getName]]} continue
  set root [lindex $loads 0]
  set from [$gate getBBox]
  set to [$root getBBox]
  set dx [expr {([$to xCenter] - [$from xCenter]) / double($dbu)}]
  set dy [expr {([$to yCenter] - [$from yCenter]) / double($dbu)}]
  set distance [expr {hypot($dx, $dy)}]
  if {$distance <= $::env(CTS_ROOT_DISTANCE)} continue
  set share [expr {$::env(CTS_ROOT_DISTANCE) / $distance}]
  $root setLocation [expr {int([$from xCenter] + $share * $dx * $dbu)}] [expr {int([$from yCenter] + $share * $dy * $dbu)}]
  incr moved
}
utl::info FLW 977 "$moved tree roots moved beside their clock gates"

# Long clock wires, then slew, capacitance and fanout
repair_clock_nets
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup, then hold at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legal places
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
