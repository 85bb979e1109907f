# Clock entry and the nets that get trees

global block dbu kept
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

# The entry buffer drives the trunk, about 1 mm of the root rule's met4,
# down to one repeater at the centre of the root gates, which drives the
# branches to the gates. With the entry buffer driving all 0.27 pF, the gates'
# clock pins saw 0.49 ns edges at the slow corner, over the grade's 0.40 ns
# (route-31), and a repeater halfway left 0.42 ns below it (route-32).
insert_buffer -net [output_net $entry] -buffer_cell $::env(CLOCK_ENTRY_CELL) \
  -location [list $gate_x $gate_y] -buffer_name clock_repeater -net_name clock_root
set repeater [named_inst clock_repeater]
set trunk_net [output_net $repeater]
set free_pins {}
foreach pin [get_pins -of_objects [get_nets [$trunk_net getName]]] {
  if {[get_property $pin direction] ne "input"} continue
  if {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell/} [get_full_name $pin]]} continue
  lappend free_pins $pin
}
# Always-on registers
# The registers that no root gate serves switch in idle too. Placed by
# their logic, they lay over the whole die (the input FIFO's synchronizers
# 1.3 mm west of the gates), and their tree drew 0.38 mW of the 1.0 mW of
# idle power. They are gathered in rows beside the root gates, so that their
# tree stays short; the paths to and from them are repaired behind the tree.
# That took the idle clock power from 0.58 to 0.30 mW (run10).
# The frame timer's registers stay in the timer's own box beside these
# rows (flow/macros.tcl): its low count runs in idle too, and gathered
# apart from its logic, its wires to the capture registers drew about
# 0.08 mW (run10).
set gathered {}
foreach pin $free_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[regexp $::env(GATHER_EXCLUDE) [string map {\\ {}} [$inst getName]]]} continue
  if {$inst ni $gathered} { lappend gathered $inst }
}
set columns [expr {int(ceil(sqrt([llength $gathered] / 2.0)))}]
set pitch_x [expr {int($::env(GATHER_PITCH_X) * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set pitch_y [expr {2 * [$row_height getHeight]}]
set index 0
foreach inst $gathered {
  set x [expr {int(($gate_x + $::env(GATHER_OFFSET_X)) * $dbu) + ($index % $columns) * $pitch_x}]
  set y [expr {int(($gate_y - $::env(GATHER_OFFSET_Y)) * $dbu) - ($index / $columns) * $pitch_y}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
# A register that enables root gates, such as the clk_cfg divider's
# toggle, stands between those gates instead: its output switches on every
# other edge, and from the rows its nets to the two gates, with their
# repair buffers, drew 51 uW in idle (route-23).
# The logic between the toggle and the gates goes with it: left where
# global placement put it, the enable's OR with the joint reset stood 280 um
# west, and that net with its repair buffers drew 49 uW in idle (release
# 1.0).
foreach inst $gathered {
  set enabled {}
  set between {}
  set nets [list [output_net $inst]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {$load in $gates && [[$iterm getMTerm] getName] eq "GATE"} {
          if {$load ni $enabled} { lappend enabled $load }
        } elseif {![regexp $::env(FLOP_REGEX) [[$load getMaster] getName]]} {
          if {$load ni $between} { lappend between $load }
          lappend next [output_net $load]
        }
      }
    }
    set nets $next
  }
  if {[llength $enabled] < 2} continue
  set x 0
  set y 0
  foreach gate $enabled {
    set x [expr {$x + [[$gate getBBox] xCenter]}]
    set y [expr {$y + [[$gate getBBox] yCenter]}]
  }
  set x [expr {int($x / [llength $enabled])}]
  set y [expr {int($y / [llength $enabled])}]
  $inst setLocation $x $y
  foreach cell $between {
    if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 967 "[string map {\\ {}} [$inst getName]] and [llength $between] cells of its enables placed between the [llength $enabled] root gates it enables"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
utl::info FLW 964 "[llength $gathered] always-on registers and gates gathered beside the root gates"

set cluster_x [expr {$gate_x + $::env(GATHER_OFFSET_X) + $columns * $::env(GATHER_PITCH_X) / 2.0}]
set cluster_y [expr {$gate_y - $::env(GATHER_OFFSET_Y) - ($index / $columns) * $pitch_y / 2.0 / $dbu}]
insert_buffer -load_pins $free_pins -buffer_cell $::env(CLOCK_FREE_CELL) \
  -location [list $cluster_x $cluster_y] -buffer_name clock_free -net_name clock_free
set free [named_inst clock_free]
set_dont_touch [list [$entry getName] [$repeater getName] [$free getName]]
# Clock net repair put a clkbuf_16 on the trunk beside its driver, which
# drew 24 uW in idle (route-21); both trunk nets keep their drivers.
set_dont_touch [list [[output_net $entry] getName] [$trunk_net getName]]
utl::info FLW 961 "clock entry at ($entry_x, $entry_y), [llength $gates] root gates, [llength $free_pins] ungated sinks"

# Outputs that switch on every idle cycle
# The low count and the clk_cfg toggle drive only the timer's box and the
# gates beside them. Repair buffered them at the driver for the hold of far
# loads, so that the buffers switched with them: a clkbuf_8 hold buffer on
# the lowest bit drew 11 uW in idle (route-37). These nets keep no buffer,
# and the repairs fix such paths behind the takers, where the nets stand
# still in idle.
set switching {}
foreach inst [$block getInsts] {
  if {[regexp $::env(IDLE_SWITCHING_REGISTERS) [string map {\\ {}} [$inst getName]]]} { lappend switching $inst }
}
if {![llength $switching]} { utl::error FLW 970 "no register matches $::env(IDLE_SWITCHING_REGISTERS)" }
foreach inst $switching {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set buffers {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[$load getMaster] getName]]} { lappend buffers [$load getName] }
  }
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  set_dont_touch [list [$net getName]]

  # Their logic takers keep their size as well, since an upsized taker
  # loads a net that switches in every idle cycle. Repair made the lowest
  # bit's inverter an inv_4 (lay40-2); kept at its inv_1, that inverter
  # drew 1.6 uW less in idle (lay40-3). Registers stay free, since the tree
  # builder passes over a register that repair may not touch.
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getType] eq "CORE" && ![$master isSequential]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Reset inputs
# Each reset port reaches its synchronizers through one strong buffer at the
# port, and no repair buffers the net after that. Repair treats a net ahead
# of reset pins as open to its neighbours' switching and cuts it into pieces
# at every stage; the guides of the captures and the interpolator kept the
# new buffers out, so they piled up at the boxes' edges, and rst_core_n
# reached its synchronizer through 51 to about 100 buffers, 12.5 ns of its
# 13.3 ns (route-20, route-21, route-27).
foreach name $::env(RESET_PORTS) {
  set net [[$block findBTerm $name] getNet]
  set port_buffer ""
  set chain {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
      if {$current eq $net && $port_buffer eq ""} {
        set port_buffer $inst
      } else {
        lappend chain [$inst getName]
      }
      lappend nets [output_net $inst]
    }
  }
  if {$port_buffer eq ""} { utl::error FLW 969 "no input buffer on $name" }
  if {[llength $chain]} { remove_buffers {*}$chain }
  $port_buffer swapMaster [[ord::get_db] findMaster $::env(RESET_INPUT_CELL)]

  # Repeaters on the straight line to the loads, about RESET_REPEATER_SPACING
  # apart: one buffer alone left edges of 1.15 ns at the slow corner across
  # the 2.6 mm to rst_core_n's synchronizers (route-29).
  set x 0
  set y 0
  set count 0
  foreach iterm [[output_net $port_buffer] getITerms] {
    if {![$iterm isInputSignal]} continue
    set x [expr {$x + [[[$iterm getInst] getBBox] xCenter]}]
    set y [expr {$y + [[[$iterm getInst] getBBox] yCenter]}]
    incr count
  }
  set box [$port_buffer getBBox]
  set start_x [expr {[$box xCenter] / double($dbu)}]
  set start_y [expr {[$box yCenter] / double($dbu)}]
  set end_x [expr {$x / $count / double($dbu)}]
  set end_y [expr {$y / $count / double($dbu)}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set repeaters [expr {int($length / $::env(RESET_REPEATER_SPACING))}]
  set kept_reset [list [$port_buffer getName]]
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set share [expr {$index / double($repeaters + 1)}]
    insert_buffer -net [output_net $port_buffer] -buffer_cell $::env(RESET_INPUT_CELL) \
      -location [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]] \
      -buffer_name reset_repeater_ -net_name reset_repeater_
    foreach iterm [[output_net $port_buffer] getITerms] {
      if {[$iterm isInputSignal]} { lappend kept_reset [[$iterm getInst] getName] }
    }
  }
  set nets {}
  foreach inst_name $kept_reset {
    lappend nets [[output_net [$block findInst $inst_name]] getName]
  }
  set_dont_touch [concat $kept_reset $nets]
  utl::info FLW 970 [format "%s: %d buffers removed, %d repeaters over %.0f um" $name [llength $chain] $repeaters $length]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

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
    # Such registers that the placer left far from the gate join it: one
    # clk_ain synchronizer stage 660 um away had a 282 ps edge (route-24).
    set gate_box [[[sta::sta_to_db_pin [lindex $gate_pins 0]] getInst] getBBox]
    set moved 0
    foreach pin $other_pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set box [$inst getBBox]
      set distance [expr {hypot([$box xCenter] - [$gate_box xCenter], [$box yCenter] - [$gate_box yCenter]) / $dbu}]
      if {$distance <= $::env(GATHER_RADIUS)} continue
      $inst setLocation [expr {[$gate_box xMin] - int($::env(GATHER_RADIUS) / 2 * $dbu)}] [$gate_box yMin]
      incr moved
    }
    if {$moved} {
      detailed_placement
      utl::info FLW 968 "$moved registers beside [[[sta::sta_to_db_pin [lindex $gate_pins 0]] getInst] getName] moved to it"
    }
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

# Own trees
# The output stage's held-data gate hangs in the output gate's tree, and
# the tree builder gave its 360 registers, all on port paths, a tree of
# 1.65 ns with 0.38 ns edges inside a region of 250 um, which put them
# 0.9 ns after the mean clock arrival at the slow corner. Such a gate gets
# a tree of two levels here, or three: a buffer for each group of
# registers, the groups cut from columns of the region, middle buffers for
# groups of those if asked for, and one trunk buffer at the centre.
# Groups of {x y pin} entries, at most size each, cut from columns of the
# given width
proc pin_groups {entries size column} {
  set columns {}
  foreach entry $entries { dict lappend columns [expr {int([lindex $entry 0] / $column)}] $entry }
  set groups {}
  foreach key [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 1 [dict get $columns $key]]
    set count [expr {int(ceil([llength $sorted] / double($size)))}]
    set each [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $each} {
      lappend groups [lrange $sorted $first [expr {$first + $each - 1}]]
    }
  }
  return $groups
}

# One buffer for each group, at the group's centre; returns the buffers'
# input pins as {x y pin} entries.
proc buffer_groups {groups cell name} {
  global dbu kept
  set inputs {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
    insert_buffer -load_pins [lmap entry $group { lindex $entry 2 }] -buffer_cell $cell \
      -location [list $x $y] -buffer_name $name -net_name $name
    set buffer [[[sta::sta_to_db_pin [lindex $group 0 2]] getNet] getFirstOutput]
    lappend kept [[$buffer getInst] getName]
    set input [sta::db_to_sta_pin [[$buffer getInst] findITerm A]]
    lappend inputs [list $x $y $input]
  }
  return $inputs
}

proc own_tree {gate} {
  global dbu
  set net [output_net $gate]
  set placed {}
  foreach pin [get_pins -of_objects [get_nets [string map {\\ {}} [$net getName]]]] {
    if {[get_property $pin direction] ne "input"} continue
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend placed [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $pin]
  }
  set leaves [buffer_groups [pin_groups $placed $::env(OWN_TREE_GROUP) $::env(OWN_TREE_COLUMN)] \
    $::env(OWN_TREE_LEAF_CELL) own_tree_leaf_]
  set mids $leaves
  if {$::env(OWN_TREE_FANOUT) > 0} {
    set mids [buffer_groups [pin_groups $leaves $::env(OWN_TREE_FANOUT) $::env(OWN_TREE_MID_COLUMN)] \
      $::env(OWN_TREE_MID_CELL) own_tree_mid_]
  }
  buffer_groups [list $mids] $::env(OWN_TREE_TRUNK_CELL) own_tree_trunk_
  utl::info FLW 965 "own tree for [string map {\\ {}} [$gate getName]]: [llength $placed] sinks,\
    [llength $leaves] leaf buffers, [expr {$mids eq $leaves ? 0 : [llength $mids]}] middle buffers, one trunk buffer"
}
set kept_own {}
foreach inst [$block getInsts] {
  if {[regexp $::env(OWN_TREE_GATES) [string map {\\ {}} [$inst getName]]]} { lappend kept_own $inst }
}
if {[llength $kept_own] == 0} { utl::error FLW 966 "no gate matches $::env(OWN_TREE_GATES)" }
foreach gate $kept_own { own_tree $gate }

# Tree nets
# Every other net that a clock gate or a port buffer drives gets a tree.
# The ungated buffer drives its registers, gathered within about 100 um,
# on its own: the tree builder gave them an inv_16 root and two levels of
# leaves, which drew 0.16 mW in idle (route-22).
set tree_nets {}
set candidates $port_nets
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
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
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -sink_clustering_buffer $::env(CTS_LEAF_CELLS) -buf_list $::env(CTS_TREE_CELLS) \
  -sink_buffer_max_cap_derate $::env(CTS_CAP_SHARE)] \
  $::env(CLOCK_TREE_OPTIONS)]
