# Root clock nets ahead of detailed routing
#
# Left to the router, a net of the CLOCK_ROOT rule often found the met3 track
# over one of its pins taken, mostly by the other rule net of the same cell
# (a root gate's CLK and GCLK, a repeater's A and X), and reached the pin by
# a single-width met2 run of up to 3.2 um. So every pin of every root net
# gets its own via stack from li1 to met3 before routing, on a met3 track
# over the pin and a rule pitch clear of the stacks of the other root nets.
# Input pins choose first, since they are small and the output pins of these
# cells are wide. The router keeps the stacks and routes the rest of each
# net from them. The port-skew nets, which also carry the rule, get no
# stacks: theirs ended too near each other's wires at line ends.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule CLOCK_ROOT]
if {$rule eq "NULL"} { utl::error FLW 981 "no CLOCK_ROOT rule on the global-routed design" }
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} { lappend ruled $net }
}
if {[llength $ruled] < 3} { utl::error FLW 982 "only [llength $ruled] nets of the CLOCK_ROOT rule" }

# Grid and distances
# A stack stands on a met2 track inside the li1 pin, with its mcon fully on
# li1, and its via2 on the nearest usable met3 track at most one met3
# pitch away, which keeps the met2 between them well inside a pin access.
# Two stacks of different nets keep the rule's met3 pitch (width plus
# spacing) in x or in y, so the rule's wires can leave both.
set li1 [$tech findLayer li1]
set met3 [$tech findLayer met3]
set met2_x [[$block findTrackGrid [$tech findLayer met2]] getGridX]
set met3_y [[$block findTrackGrid $met3] getGridY]
foreach box [[$tech findVia L1M1_PR] getBoxes] {
  if {[$box getTechLayer] eq $li1} { set half_cut [expr {[$box getDX] / 2}] }
}
set reach [$met3 getPitchY]
foreach layer_rule [$rule getLayerRules] {
  if {[$layer_rule getLayer] eq $met3} {
    set half_width [expr {[$layer_rule getWidth] / 2}]
    set spacing [$layer_rule getSpacing]
    set pitch [expr {[$layer_rule getWidth] + $spacing}]
  }
}

# Grid metal on met3
# A pin under a met4 strap sits beside the strap's via stacks at the rails.
# A stack whose met3 track runs within the rule's spacing of such a via pad
# has no way out at the rule's width, and the router then drops it and
# reaches the pin by met2 from a lower track (clock_small0_17967/A, 1.19 um).
# So the rule wire's first pitch on either side of a stack must clear every
# met3 shape of the supply nets, kept here in 10 um bins.
set bin 10000
set grid_metal [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach shape $shapes {
        if {[$shape getTechLayer] ne $met3} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
          for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
            dict lappend grid_metal "$i $j" $box
          }
        }
      }
    }
  }
}

proc clear_of_grid {x_low y_low x_high y_high} {
  upvar grid_metal grid_metal bin bin
  for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
    for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
      if {![dict exists $grid_metal "$i $j"]} continue
      foreach box [dict get $grid_metal "$i $j"] {
        lassign $box left bottom right top
        if {$left < $x_high && $right > $x_low && $bottom < $y_high && $top > $y_low} { return 0 }
      }
    }
  }
  return 1
}

# Pins of the root nets, inputs first
set channel [open $::env(REPORTS_DIR)/clock_root_nets.txt]
set root_names [split [string trim [read $channel]] \n]
close $channel
set root {}
foreach net $ruled {
  if {[string map {\\ {}} [$net getName]] in $root_names} { lappend root $net }
}
if {[llength $root] != [llength $root_names]} {
  utl::error FLW 985 "[llength $root] of the [llength $root_names] root clock nets of the global route found"
}
set pins {}
foreach direction {isInputSignal isOutputSignal} {
  foreach net $root {
    foreach iterm [$net getITerms] {
      if {[$iterm $direction]} { lappend pins $iterm }
    }
  }
}

# Stack places
set taken {}
set hemmed 0
set stacks [dict create]
set without {}
foreach iterm $pins {
  set net [$iterm getNet]
  set best {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer ne $li1} continue
    set x_low [expr {[$rect xMin] + $half_cut}]
    set x_high [expr {[$rect xMax] - $half_cut}]
    set y_low [expr {[$rect yMin] + $half_cut}]
    set y_high [expr {[$rect yMax] - $half_cut}]
    if {$x_low > $x_high || $y_low > $y_high} continue
    foreach x $met2_x {
      if {$x < $x_low || $x > $x_high} continue
      foreach y $met3_y {
        if {$y < $y_low - $reach || $y > $y_high + $reach} continue
        set pin_y [expr {min(max($y, $y_low), $y_high)}]
        set clear 1
        foreach place $taken {
          lassign $place other other_x other_y
          if {$other ne $net && abs($other_x - $x) < $pitch && abs($other_y - $y) < $pitch} { set clear 0 }
        }
        if {!$clear} continue
        set reach_low [expr {$y - $half_width - $spacing}]
        set reach_high [expr {$y + $half_width + $spacing}]
        if {![clear_of_grid [expr {$x - $pitch - $spacing}] $reach_low [expr {$x + $half_width + $spacing}] $reach_high]
            && ![clear_of_grid [expr {$x - $half_width - $spacing}] $reach_low [expr {$x + $pitch + $spacing}] $reach_high]} {
          incr hemmed
          continue
        }
        set cost [expr {abs($y - $pin_y)}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $pin_y $y] }
      }
    }
  }
  if {$best eq {}} {
    lappend without "[$net getName]/[[$iterm getInst] getName]"
    continue
  }
  lassign $best cost x pin_y y
  lappend taken [list $net $x $y]
  dict lappend stacks $net [list $x $pin_y $y]
}

# Stacks as the nets' first wiring
dict for {net places} $stacks {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach place $places {
    lassign $place x pin_y y
    $encoder newPath $li1 ROUTED
    $encoder addPoint $x $pin_y
    $encoder addTechVia [$tech findVia L1M1_PR]
    $encoder addTechVia [$tech findVia M1M2_PR]
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia M2M3_PR]
  }
  $encoder end
}
utl::info FLW 983 "via stacks on [llength $taken] of [llength $pins] pins of [dict size $stacks] root clock nets,\
  $hemmed track places passed over beside grid metal"
if {[llength $without]} {
  utl::warn FLW 984 "no clear met3 track over [llength $without] pins, left to the router: $without"
}

# Rule nets first
# The stock script builds its own arguments only where this variable is
# empty, so the stock ones are repeated here.
source $::env(LAYOUT_COMMANDS)
set names [lmap net $ruled { $net getName }]
set ::env(DETAILED_ROUTE_ARGS) [concat -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5 [layout_first_nets_args $names]]
utl::info FLW 980 "[llength $ruled] nets of the CLOCK_ROOT rule routed first"
