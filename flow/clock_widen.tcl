# Root clock wires at the rule's width
#
# The router narrows a root clock wire to the default width for its last
# 1.5 to 1.8 um into a pin, also on met3 and met4 (the clk_core and clk_ain
# port wires in every run from route-14 on). Each such piece is written
# again here under the root rule, one at a time, and the router's own check
# then counts the rule violations. A piece whose width breaks a rule, as
# next to the pins of dense logic, goes back to the router's width, and the
# clock-route report then lists it.
#
# The router's check holds a wire of the rule only to the layer's own
# spacing, and the router also narrows a wire where it could not keep the
# rule's spacing, such as at a line end beside another net of the rule or
# beside the grid's via stack on met3. Before a piece is widened, it is
# checked once more with a patch around it that reaches as far beyond the
# rule's width as the rule's spacing exceeds the layer's, so that any shape
# nearer than the rule's spacing shows as a violation of the layer's.

set block [ord::get_db_block]
set rule [$block findNonDefaultRule CLOCK_ROOT]
if {$rule eq "NULL"} { utl::error FLW 972 "no CLOCK_ROOT rule on the routed design" }
set layer_rules [dict create]
set clearance [dict create]
foreach layer_rule [$rule getLayerRules] {
  set layer [$layer_rule getLayer]
  dict set layer_rules [$layer getName] $layer_rule
  dict set clearance [$layer getName] [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing] - [$layer getSpacing]}]
}

# A net's wire as a list of steps
proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION {
        set kind [expr {$opcode == $odb::dbWireDecoder_PATH ? "path" : "junction"}]
        set from [expr {$kind eq "path" ? "" : [$decoder getJunctionValue]}]
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set path_rule NULL
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set path_rule [$decoder getRule]
        }
        lappend steps [list $kind $from $layer $type $path_rule]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } \
      default {
        utl::error FLW 973 "[$net getName]: wire opcode $opcode not copied"
      }
  }
  return $steps
}

# Indices of the paths at default width on a layer of the rule
proc narrow_paths {steps layer_rules} {
  set found {}
  set index 0
  foreach step $steps {
    lassign $step kind from layer type path_rule
    if {$kind in {path junction} && $path_rule eq "NULL" && [dict exists $layer_rules [$layer getName]]} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# The wire written again from its steps, the paths at the given indices
# under the rule, and the path at index grown, if any, with a patch that
# reaches the given distance beyond the path's centre line on every side
proc write_wire {net steps layer_rules widened {grown -1} {reach 0}} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set junctions [dict create]
  set places [dict create]
  set last {}
  set index 0
  set patch {}
  foreach step [concat $steps [list end]] {
    set kind [lindex $step 0]
    if {[llength $patch] > 2 && $kind ni {point point_ext}} {
      set xs [lmap point [lrange $patch 1 end] { lindex $point 0 }]
      set ys [lmap point [lrange $patch 1 end] { lindex $point 1 }]
      lassign [lindex $patch end] last_x last_y
      $encoder addRect [expr {[tcl::mathfunc::min {*}$xs] - $last_x - $reach}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $last_y - $reach}] \
        [expr {[tcl::mathfunc::max {*}$xs] - $last_x + $reach}] [expr {[tcl::mathfunc::max {*}$ys] - $last_y + $reach}]
    }
    if {$kind in {path junction via tech_via rect iterm bterm end}} { set patch {} }
    switch $kind {
      path - junction {
        lassign $step kind from layer type path_rule
        if {$index == $grown} {
          set patch [list grow]
          if {$kind eq "junction"} { lappend patch [dict get $places $from] }
        }
        if {$index in $widened} { set path_rule [dict get $layer_rules [$layer getName]] }
        set start [expr {$kind eq "path" ? $layer : [dict get $junctions $from]}]
        if {$path_rule eq "NULL"} {
          $encoder newPath $start $type
        } else {
          $encoder newPath $start $type $path_rule
        }
      }
      point - point_ext {
        dict set junctions [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 end]]
        set last [lrange $step 2 3]
        dict set places [lindex $step 1] $last
        if {[llength $patch]} { lappend patch $last }
      }
      via {
        dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]]
        dict set places [lindex $step 1] $last
      }
      tech_via {
        dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]]
        dict set places [lindex $step 1] $last
      }
      rect { $encoder addRect {*}[lrange $step 1 end] }
      iterm { $encoder addITerm [lindex $step 1] }
      bterm { $encoder addBTerm [lindex $step 1] }
    }
    incr index
  }
  $encoder end
}

source $::env(LAYOUT_COMMANDS)
set report $::env(REPORTS_DIR)/clock_widen.rpt
set before [layout_route_violations $report]
set faults_before [layout_wiring_faults]
set widened 0
set kept_narrow 0
set crowded 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} continue
  set steps [wire_steps $net]
  set kept {}
  foreach index [narrow_paths $steps $layer_rules] {
    set layer [lindex $steps $index 2]
    write_wire $net $steps $layer_rules [concat $kept $index] $index [dict get $clearance [$layer getName]]
    if {[layout_route_violations $report] > $before} {
      write_wire $net $steps $layer_rules $kept
      incr crowded
      continue
    }
    write_wire $net $steps $layer_rules [concat $kept $index]
    if {[layout_route_violations $report] > $before} {
      write_wire $net $steps $layer_rules $kept
      incr kept_narrow
    } else {
      lappend kept $index
    }
  }
  if {[llength $kept]} {
    utl::info FLW 974 "[$net getName]: [llength $kept] narrow paths on met3 and met4 widened"
    incr widened [llength $kept]
  }
}
set after [layout_route_violations $report]
set faults_after [layout_wiring_faults]
if {$after != $before || $faults_after != $faults_before} {
  utl::error FLW 975 "root clock wires written again with $after routing rule violations and $faults_after\
    wiring faults, against $before and $faults_before before"
}
utl::info FLW 976 "$widened root clock paths widened, $crowded left narrow for the rule's spacing and $kept_narrow\
  for other rules; routing rule violations: $after"
