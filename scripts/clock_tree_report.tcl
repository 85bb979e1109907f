# Clock insertion and skew of each clock and each root-gate tree, at one corner

read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A named SPEF must exist. Without one, the wires are
# estimated from the stage's global routes or, before them, its placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { error "no parasitics file $::env(SPEF)" }
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "-placement"}]
  estimate_parasitics $estimate
  set parasitics "estimated, estimate_parasitics $estimate"
}

set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc clean {name} { string map {\\ {}} $name }

proc kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {__s?dlclkp_[0-9]+$} $cell]} { return gate }
  if {[regexp {__(clk)?inv_[0-9]+$} $cell]} { return inverter }
  if {[regexp {__(clk)?(buf|dlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$} $cell]} { return buffer }
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} { return register }
  return other
}

# Tree walk
# From each clock port down through buffers, inverters and clock gates. The
# root of a sink is the first clock gate below the port, or for an ungated
# register the repeater that leaves the trunk (the nets that feed gates).
# The number of cells from the port goes with each sink.
proc feeds_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [kind [$iterm getInst]] eq "gate"} { return 1 }
  }
  return 0
}

set sinks {}
set root_pins {}
set caps {}
set ungated {}
set cell_count {}
set macros {}
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port [$bterm getName]
  if {[llength [get_clocks -quiet $port]] == 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set queue [list [list $net "" 0 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net root level inverted gated
    set here [expr {$root eq "" ? "trunk" : $root}]
    set cap [get_property [sta::db_net_to_sta $net] capacitance]
    set total [expr {[dict exists $caps $here] ? [dict get $caps $here] : 0.0}]
    dict set caps $here [expr {$total + $cap}]
    if {!$gated} {
      set total [expr {[dict exists $ungated $here] ? [dict get $ungated $here] : 0.0}]
      dict set ungated $here [expr {$total + $cap}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set type [kind $inst]
      set name [clean [$inst getName]]
      if {$type eq "register" && $pin eq "CLK"} {
        dict set sinks $name/$pin [list [sta::db_to_sta_pin $iterm] $port $here $level $inverted]
      } elseif {$type eq "macro"} {
        dict set macros $name/$pin [list [sta::db_to_sta_pin $iterm] $here $inverted]
      } elseif {$type eq "gate" && $pin eq "CLK"} {
        set output [output_iterm $inst]
        if {$output ne "NULL"} {
          if {$root eq ""} { dict set root_pins $name [list [sta::db_to_sta_pin $iterm] [sta::db_to_sta_pin $output] $inverted $inverted] }
          lappend queue [list [$output getNet] [expr {$root eq "" ? $name : $root}] [expr {$level + 1}] $inverted 1]
        }
      } elseif {$type in {buffer inverter}} {
        set output [output_iterm $inst]
        if {$output eq "NULL"} continue
        set branch $root
        set flip [expr {$type eq "inverter" ? !$inverted : $inverted}]
        if {$root eq "" && [feeds_gate $net]} {
          set branch $name
          dict set root_pins $name [list [sta::db_to_sta_pin $iterm] [sta::db_to_sta_pin $output] $inverted $flip]
        }
        dict incr cell_count [expr {$branch eq "" ? "trunk" : $branch}]
        lappend queue [list [$output getNet] $branch [expr {$level + 1}] $flip $gated]
      } else {
        lappend others "$name/$pin from $port"
      }
    }
  }
}
if {[dict size $sinks] == 0} { error "no register clock pins found below the clock ports" }

# Arrival of the rising clock edge at a pin, midway between early and late as
# the port budgets count it; a pin behind an odd number of inverters sees it
# as a falling edge.
proc arrival {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
  return [expr {($late + $early) / 2.0}]
}

proc figures {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] $low $high $mean [expr {$high - $low}]]
}

# Arrivals by clock and by root
set by_clock {}
set by_root {}
set root_depth {}
set slews {}
set all {}
dict for {name entry} $sinks {
  lassign $entry pin port root level inverted
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "$name is reached by [llength $clocks] clocks" }
  set clock [get_property [lindex $clocks 0] full_name]
  set time [arrival $pin $inverted]
  dict set all $name $time
  dict lappend by_clock $clock $time
  dict lappend by_root "$clock $root" $time
  dict lappend root_depth "$clock $root" $level
  dict lappend slews $clock [list [get_property $pin slew_max] $name]
}

set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "slow"}]
puts "clock tree report: $::env(STAGE_ODB), corner $corner"
puts "parasitics: $parasitics"
puts "arrival: rising clock edge at a register clock pin, in ns, midway between early and late with the SDC's derates"
puts "mean: over all registers of the clock, as the port budgets count it; skew: latest less earliest arrival"
puts ""

# Clocks
puts [format "%-10s %6s %8s %8s %8s %8s %10s  %s" clock sinks min max mean skew "slew max" "at"]
foreach clock [lsort [dict keys $by_clock]] {
  lassign [figures [dict get $by_clock $clock]] count low high mean spread
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $slews $clock]] 0] slew slowest
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %10.3f  %s" $clock $count $low $high $mean $spread $slew $slowest]
}
puts ""

# Trees
# One line for each root: a clock gate below a port, or the repeater of the
# ungated registers. Levels count the cells from the port to the sinks;
# capacitance is that of the tree's nets, pins included, in pF, and the
# ungated part of it switches on every clock edge.
puts [format "%-8s %-40s %6s %6s %7s %7s %7s %7s %7s %7s %6s %8s %8s" \
  clock root sinks levels "root in" "out" min max mean skew cells "cap" "ungated"]
foreach key [lsort [dict keys $by_root]] {
  lassign $key clock root
  lassign [figures [dict get $by_root $key]] count low high mean spread
  set levels [dict get $root_depth $key]
  set depth "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
  set root_in "-"
  set root_out "-"
  if {[dict exists $root_pins $root]} {
    lassign [dict get $root_pins $root] input output in_inverted out_inverted
    set root_in [format %.3f [arrival $input $in_inverted]]
    set root_out [format %.3f [arrival $output $out_inverted]]
  }
  set cells [expr {[dict exists $cell_count $root] ? [dict get $cell_count $root] : 0}]
  set cap [expr {[dict exists $caps $root] ? [dict get $caps $root] : 0.0}]
  set open [expr {[dict exists $ungated $root] ? [dict get $ungated $root] : 0.0}]
  puts [format "%-8s %-40s %6d %6s %7s %7s %7.3f %7.3f %7.3f %7.3f %6d %8.4f %8.4f" \
    $clock $root $count $depth $root_in $root_out $low $high $mean $spread $cells $cap $open]
}
puts [format "trunk: %d cells, %.4f pF from the clock ports to the roots" \
  [expr {[dict exists $cell_count trunk] ? [dict get $cell_count trunk] : 0}] [dict get $caps trunk]]
puts ""

# Slowest edge anywhere in the clock network, cells and gates included
set network 0
set slowest {0 none}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  incr network
  if {$slew > [lindex $slowest 0]} { set slowest [list $slew [get_full_name $pin]] }
}
puts [format "clock network: %d pins, slowest edge %.3f ns at %s" $network {*}$slowest]

# Extremes and macros
set ordered [lsort -real -stride 2 -index 1 $all]
puts [format "earliest register: %s at %.3f ns" [lindex $ordered 0] [lindex $ordered 1]]
puts [format "latest register: %s at %.3f ns" [lindex $ordered end-1] [lindex $ordered end]]
dict for {name entry} $macros {
  lassign $entry pin root inverted
  puts [format "macro clock pin: %s behind %s at %.3f ns" $name $root [arrival $pin $inverted]]
}
foreach entry $others {
  puts "clock-network input not followed: $entry"
}
