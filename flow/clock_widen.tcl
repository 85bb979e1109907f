# Root clock wires at the rule's width
#
# The router narrows a root clock wire to the default width for its last
# 1.5 to 1.8 um into a pin, also on met3 and met4 (the clk_core and clk_ain
# port wires in every run from route-14 on). Each such piece is written
# again here under the root rule, one at a time, and the router's own check
# then counts the rule violations. A piece whose width breaks a rule, as
# next to the pins of dense logic, goes back to the router's width, and the
# clock-route report then lists it.

set block [ord::get_db_block]
set rule [$block findNonDefaultRule CLOCK_ROOT]
if {$rule eq "NULL"} { utl::error FLW 972 "no CLOCK_ROOT rule on the routed design" }
set layer_rules [dict create]
foreach layer_rule [$rule getLayerRules] {
  dict set layer_rules [[$layer_rule getLayer] getName] $layer_rule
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
# under the rule
proc write_wire {net steps layer_rules widened} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set junctions [dict create]
  set index 0
  foreach step $steps {
    set kind [lindex $step 0]
    switch $kind {
      path - junction {
        lassign $step kind from layer type path_rule
        if {$index in $widened} { set path_rule [dict get $layer_rules [$layer getName]] }
        set start [expr {$kind eq "path" ? $layer : [dict get $junctions $from]}]
        if {$path_rule eq "NULL"} {
          $encoder newPath $start $type
        } else {
          $encoder newPath $start $type $path_rule
        }
      }
      point { dict set junctions [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 end]] }
      point_ext { dict set junctions [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 end]] }
      via { dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]] }
      tech_via { dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]] }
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
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} continue
  set steps [wire_steps $net]
  set kept {}
  foreach index [narrow_paths $steps $layer_rules] {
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
utl::info FLW 976 "$widened root clock paths widened, $kept_narrow left narrow; routing rule violations: $after"
