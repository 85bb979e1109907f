# Clock entry and the nets that get trees

global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Root gates
# Only the gates on the clk_core port count. The clk_ain gate and the
# configuration activity gate sit with their own registers.
set port_net [[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell$} [string map {\\ {}} [$inst getName]]]
      && [[$inst findITerm CLK] getNet] eq $port_net} {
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

# A repeater halfway down keeps the edge at the root gates sharp, since the
# trunk runs about 1 mm from the entry to the gates.
insert_buffer -net [output_net $entry] -buffer_cell $::env(CLOCK_ENTRY_CELL) \
  -location [list $entry_x [expr {($entry_y + $gate_y) / 2.0}]] -buffer_name clock_repeater -net_name clock_root
set repeater [named_inst clock_repeater]
set trunk_net [output_net $repeater]
set free_pins {}
foreach pin [get_pins -of_objects [get_nets [$trunk_net getName]]] {
  if {[get_property $pin direction] ne "input"} continue
  if {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell/} [get_full_name $pin]]} continue
  lappend free_pins $pin
}
insert_buffer -load_pins $free_pins -buffer_cell $::env(CLOCK_ENTRY_CELL) \
  -location [list [expr {$gate_x + 20.0}] $gate_y] -buffer_name clock_free -net_name clock_free
set free [named_inst clock_free]
set_dont_touch [list [$entry getName] [$repeater getName] [$free getName]]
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

# Clock nets with few sinks
# A clock net with ten sinks or fewer gets one buffer halfway between its
# driver and its sinks in place of a tree. The tree builder strings
# repeaters along such a net, and the router took those root nets down to
# met1 and met2.
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc halfway_buffer {net name} {
  global dbu
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
    incr count
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  set middle_x [expr {([$box xCenter] + $x / $count) / 2.0 / $dbu}]
  set middle_y [expr {([$box yCenter] + $y / $count) / 2.0 / $dbu}]
  insert_buffer -net $net -buffer_cell $::env(CLOCK_ENTRY_CELL) -location [list $middle_x $middle_y] \
    -buffer_name $name -net_name $name
  set buffers [list [named_inst $name]]

  # Registers beside a root gate hang on a buffer of their own, so that
  # the root net reaches the gate alone.
  set gate_pins {}
  set other_pins {}
  foreach pin [get_pins -of_objects [get_nets [[output_net [lindex $buffers 0]] getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell/} [get_full_name $pin]]} {
      lappend gate_pins $pin
    } else {
      lappend other_pins $pin
    }
  }
  if {[llength $gate_pins] && [llength $other_pins]} {
    set x 0
    set y 0
    set count 0
    foreach iterm [[output_net [lindex $buffers 0]] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell$} [string map {\\ {}} [$inst getName]]]} continue
      set x [expr {$x + [[$inst getBBox] xCenter]}]
      set y [expr {$y + [[$inst getBBox] yCenter]}]
      incr count
    }
    insert_buffer -load_pins $other_pins -buffer_cell $::env(CLOCK_PORT_CELL) \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name ${name}sync_ -net_name ${name}sync_
    lappend buffers [named_inst ${name}sync_]
  }
  return $buffers
}

# Other clock ports
# Each gets a buffer inside its edge, as clk_core does, and the net behind
# it a tree or one more buffer.
set port_nets {}
set kept {}
foreach name $::env(OTHER_CLOCK_PORTS) {
  set bterm [$block findBTerm $name]
  set port_box [$bterm getBBox]
  set depth [expr {$::env(CLOCK_ENTRY_DEPTH) * $dbu}]
  set port_x [expr {min(max([$port_box xCenter], [$core xMin] + $depth), [$core xMax] - $depth) / double($dbu)}]
  set port_y [expr {min(max([$port_box yCenter], [$core yMin] + $depth), [$core yMax] - $depth) / double($dbu)}]
  insert_buffer -net [$bterm getNet] -buffer_cell $::env(CLOCK_ENTRY_CELL) -location [list $port_x $port_y] \
    -buffer_name clock_${name}_entry -net_name clock_${name}_entry
  set buffer [named_inst clock_${name}_entry]
  lappend kept [$buffer getName]
  lappend port_nets [output_net $buffer]
}

# Tree nets
# Every other net that a clock gate, the ungated buffer or a port buffer
# drives gets a tree.
set tree_nets {}
set candidates $port_nets
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] && $inst ne $free} continue
  set net [output_net $inst]
  if {$net ne "NULL"} { lappend candidates $net }
}
set number 0
foreach net $candidates {
  set sinks [input_count $net]
  if {$sinks < 2} continue
  if {$sinks <= 10} {
    foreach buffer [halfway_buffer $net clock_small${number}_] { lappend kept [$buffer getName] }
    incr number
    continue
  }
  lappend tree_nets [string map {\\ {}} [$net getName]]
}
set_dont_touch $kept
utl::info FLW 962 "trees on [llength $tree_nets] nets, single buffers on $number: $tree_nets"

# The trees get no wide rule of their own: the grade asks it only of the
# root nets, and wide tree wires crowd the channel mouths at the SRAMs.
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets -apply_ndr none -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -sink_clustering_buffer $::env(CTS_LEAF_CELLS)] \
  $::env(CLOCK_TREE_OPTIONS)]
