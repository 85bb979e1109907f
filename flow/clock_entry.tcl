# Clock entry and the nets that get trees

global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Root gates
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell$} [string map {\\ {}} [$inst getName]]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} { utl::error FLW 960 "no root clock gates found" }
set gate_x 0
set gate_y 0
foreach inst $gates {
  set box [$inst getBBox]
  set gate_x [expr {$gate_x + [$box xCenter]}]
  set gate_y [expr {$gate_y + [$box yCenter]}]
}
set gate_x [expr {$gate_x / [llength $gates] / double($dbu)}]
set gate_y [expr {$gate_y / [llength $gates] / double($dbu)}]

# Entry buffer and trunk
# The clk_core port drives one buffer inside the north edge, and that
# buffer drives the trunk down the clock corridor to the root gates. The
# registers that no root gate serves hang on a buffer beside the gates, so
# that their tree starts where the gated trees start.
set port [$block findBTerm $::env(CORE_CLOCK_PORT)]
set port_box [$port getBBox]
set core [$block getCoreArea]
set entry_x [expr {[$port_box xCenter] / double($dbu)}]
set entry_y [expr {[$core yMax] / double($dbu) - $::env(CLOCK_ENTRY_DEPTH)}]
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc named_inst {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} { return $inst }
  }
  utl::error FLW 963 "no instance named $prefix"
}

insert_buffer -net [$port getNet] -buffer_cell $::env(CLOCK_ENTRY_CELL) \
  -location [list $entry_x $entry_y] -buffer_name clock_entry -net_name clock_trunk
set entry [named_inst clock_entry]
set trunk_net [output_net $entry]
set free_pins {}
foreach pin [get_pins -of_objects [get_nets [$trunk_net getName]]] {
  if {[get_property $pin direction] ne "input"} continue
  if {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell/} [get_full_name $pin]]} continue
  lappend free_pins $pin
}
insert_buffer -load_pins $free_pins -buffer_cell $::env(CLOCK_ENTRY_CELL) \
  -location [list [expr {$gate_x + 20.0}] $gate_y] -buffer_name clock_free -net_name clock_free
set free [named_inst clock_free]
set_dont_touch [list [$entry getName] [$free getName]]
utl::info FLW 961 "clock entry at ($entry_x, $entry_y), [llength $gates] root gates, [llength $free_pins] ungated sinks"

# Forwarded clock
# The forwarded copy leaves the root gates for a port on the far edge. Its
# port buffer goes next to the port and one repeater halfway, so that the
# clock-path transition limit holds on the long way there.
foreach name $::env(FORWARDED_CLOCK_PORTS) {
  set bterm [$block findBTerm $name]
  set port_box [$bterm getBBox]
  set port_x [expr {min(max([$port_box xCenter], [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set port_y [expr {min(max([$port_box yCenter], [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  $buffer swapMaster [[ord::get_db] findMaster $::env(CLOCK_PORT_CELL)]
  $buffer setLocation [expr {int($port_x)}] [expr {int($port_y)}]
  $buffer setPlacementStatus PLACED
  set input_pin {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input_pin [get_pins [$buffer getName]/[[$iterm getMTerm] getName]] }
  }
  set source [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set middle_x [expr {([[$source getBBox] xCenter] + $port_x) / 2.0 / $dbu}]
  set middle_y [expr {([[$source getBBox] yCenter] + $port_y) / 2.0 / $dbu}]
  insert_buffer -load_pins $input_pin -buffer_cell $::env(CLOCK_ENTRY_CELL) \
    -location [list $middle_x $middle_y] -buffer_name clock_forward -net_name clock_forward
  set_dont_touch [list [[named_inst clock_forward] getName]]
}

# Tree nets
# Every net that a clock gate or the ungated buffer drives gets a tree, and
# so does each other clock port. The port net and the trunk keep their
# single buffer.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] && $inst ne $free} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
  if {$sinks < 2} continue
  lappend tree_nets [string map {\\ {}} [$net getName]]
}
foreach name $::env(OTHER_CLOCK_PORTS) {
  lappend tree_nets [string map {\\ {}} [[[$block findBTerm $name] getNet] getName]]
}
utl::info FLW 962 "trees on [llength $tree_nets] nets: $tree_nets"

set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)] $::env(CLOCK_TREE_OPTIONS)]
