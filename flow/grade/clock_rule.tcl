# Long-life grade: clock nets above the gate level on met3 and met4 only, at
# twice the minimum width and spacing. The nets are found from each clock
# port through buffers and inverters to the root clock gates, and each gate's
# output net up to its first tree buffer. Sourced after the clock tree is
# built; the routers then take the rule and the layer range.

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

# Root nets
set root {}
foreach port {clk_core clk_ain} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $root} continue
    lappend root $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dlclkp* $master] && [regexp {^u_clocks/u_[a-z_]+_gate/u_cell$} [string map {\\ {}} [$inst getName]]]} {
        lappend root [driven_net $inst]
      } elseif {[regexp {__(clkbuf|clkinv|buf|inv)_} $master]} {
        lappend nets [driven_net $inst]
      }
    }
  }
}

foreach net $root {
  if {$net eq "NULL"} continue
  $net setNonDefaultRule $rule
}
set_routing_layers -clock met3-met4
utl::info FLW 951 "clock rule on [llength $root] root clock nets"
set channel [open $::env(REPORTS_DIR)/clock_root_nets.txt w]
foreach net $root { if {$net ne "NULL"} { puts $channel [string map {\\ {}} [$net getName]] } }
close $channel
