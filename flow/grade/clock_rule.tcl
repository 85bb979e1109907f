# Long-life grade: clock nets above the gate level on met3 and met4 only, at
# twice the minimum width and spacing. The nets are found from each clock
# port through its repeaters to the root clock gates, and each gate's output
# net up to its first tree buffer. Sourced after the clock tree is built;
# the routers then take the rule and the layer range.

global block
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rule at twice minimum width and spacing on met3 and met4
set rule [$block findNonDefaultRule CLOCK_ROOT]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block CLOCK_ROOT]
  foreach name {met3 met4} {
    set layer [$tech findLayer $name]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [expr {2 * [$layer getWidth]}]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc repeater {inst} {
  regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]
}

# Root nets
# From the clock input of each root gate, and of the buffer that carries the
# ungated registers, the walk goes back through repeaters to the port. The
# net that each gate or that buffer drives is counted in up to its first
# tree buffer. So is the net of each clock port.
set root {}
foreach port {clk_core clk_ain} {
  set net [[$block findBTerm $port] getNet]
  if {$net ni $root} { lappend root $net }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_clocks/u_[a-z_]+_gate/u_cell$} $name] && ![string match clock_free* $name]} continue
  set output [driven_net $inst]
  if {$output ne "NULL" && $output ni $root} { lappend root $output }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK A}} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      if {$net ni $root} { lappend root $net }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![repeater [$driver getInst]]} break
      set net NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
      }
    }
  }
}

# Repeaters that repair put on the trunk leave signal nets behind them,
# which the routers would not hold to the clock layers.
foreach net $root {
  $net setNonDefaultRule $rule
  $net setSigType CLOCK
}
set_routing_layers -clock met3-met4
# The router holds the clock range above only for nets that reach no
# register or gate clock pin, which leaves the trunk into the root gates and
# the nets of the ungated registers and small clocks to the signal layers.
# Each root net gets the range of its own, by the tool layer's procedure.
source $::env(LAYOUT_COMMANDS)
layout_net_layers [lmap net $root { sta::db_net_to_sta $net }] met3-met4

# Check
# Each root net must carry the rule, or the routers give it single width.
set missing 0
foreach net $root {
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "CLOCK_ROOT"} { incr missing }
}
if {$missing || [llength $root] < 3} {
  utl::error FLW 952 "clock rule missing on $missing of [llength $root] root clock nets"
}
utl::info FLW 951 "clock rule on [llength $root] root clock nets"
set channel [open $::env(REPORTS_DIR)/clock_root_nets.txt w]
foreach net $root { puts $channel [string map {\\ {}} [$net getName]] }
close $channel
