# Rule spacing around the root clock wires, after the last routing
#
# The router holds the nets of the CLOCK_ROOT rule to the rule's spacing
# along their wires, but not at a line end or a corner: there it counts the
# wire's box without its end extension, and lets another net's via pad come
# as near as the layer's own spacing, another rule net's too. On the
# integrated placement of release 2.0 the via of a root gate's output net
# (net10884) landed 0.545 um from the end of the clk_core trunk's met3 stub
# at the next cell's pin, against the rule's 0.60 um (int-3, int-5), and a
# port-skew net met a signal wire's end 0.407 um away, corner to corner.
#
# So every met3 and met4 shape of a net that stands nearer to a rule net's
# shape than the rule's spacing (boxes with their extensions, the distance
# measured corner to corner as well) marks its net; of two rule nets, the
# one with fewer shapes is marked. The part of that shape within the rule's
# spacing becomes a routing obstruction, the marked nets lose their wires
# (a rule net keeps its via stacks at the pins) and are routed again from
# their guides, and the obstructions are taken away. Since each obstruction
# lies inside a shape that already kept the layer's spacing to the other
# net, the unmarked nets' wires stay legal and are not touched. Rounds
# repeat while a rerouted net comes near again, up to CLOCK_CLEARANCE_ROUNDS.
#
# Supply and macro metal cannot move, so a rule net that comes too near it
# is marked itself, as where its wire jogs into a pin beside a grid via pad
# under a met4 strap. The obstruction is then the fixed shape, grown as
# below, within a few microns of the rule net's shape, and the net's via
# stacks that stand within the rule's spacing of such metal go with its
# wires, so that the router finds another way into the pin.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule CLOCK_ROOT]
if {$rule eq "NULL"} { utl::error FLW 960 "no CLOCK_ROOT rule on the routed design" }
set rounds [expr {[info exists ::env(CLOCK_CLEARANCE_ROUNDS)] ? $::env(CLOCK_CLEARANCE_ROUNDS) : 3}]
set bin 5000

# Rule spacing on met3 and met4, in database units
set rule_spacing [dict create]
foreach layer_rule [$rule getLayerRules] {
  set layer [$layer_rule getLayer]
  if {[$layer getName] in {met3 met4}} {
    dict set rule_spacing [$layer getName] [$layer_rule getSpacing]
  }
}
if {[dict size $rule_spacing] != 2} {
  utl::error FLW 961 "the CLOCK_ROOT rule has no spacing on met3 and met4"
}

# Supply and macro metal on met3 and met4, in bins, as {x_low y_low x_high y_high name}
# The bins reach no further than the shapes; the rule nets' bins carry the
# rule's reach. An obstruction grows such a shape by the rule's spacing less
# the layer's, and by half the difference of the widths as well, since the
# router reaches a pin at the layer's width and clock_widen.tcl widens the
# piece afterwards only where the rule's spacing stays kept.
set fixed_grow [dict create]
foreach layer_rule [$rule getLayerRules] {
  set layer [$layer_rule getLayer]
  if {[$layer getName] ni {met3 met4}} continue
  dict set fixed_grow [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing] \
    + ([$layer_rule getWidth] - [$layer getWidth]) / 2}]
}
set fixed_bins [dict create]
proc fixed_add {layer x_low y_low x_high y_high name} {
  upvar fixed_bins fixed_bins bin bin
  for {set bx [expr {$x_low / $bin}]} {$bx <= $x_high / $bin} {incr bx} {
    for {set by [expr {$y_low / $bin}]} {$by <= $y_high / $bin} {incr by} {
      dict lappend fixed_bins "$layer,$bx,$by" [list $x_low $y_low $x_high $y_high $name]
    }
  }
}
set fixed_count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {met3 met4}} continue
        fixed_add [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
        incr fixed_count
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {met3 met4}} continue
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    fixed_add [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "macro [$inst getName]"
    incr fixed_count
  }
}
utl::info FLW 966 "$fixed_count shapes of supply and macro metal on met3 and met4"

# Whether a box stands within the given distance of supply or macro metal
proc fixed_near {layer x_low y_low x_high y_high distance} {
  upvar fixed_bins fixed_bins bin bin
  for {set bx [expr {($x_low - $distance) / $bin}]} {$bx <= ($x_high + $distance) / $bin} {incr bx} {
    for {set by [expr {($y_low - $distance) / $bin}]} {$by <= ($y_high + $distance) / $bin} {incr by} {
      if {![dict exists $fixed_bins "$layer,$bx,$by"]} continue
      foreach entry [dict get $fixed_bins "$layer,$bx,$by"] {
        lassign $entry f_x_low f_y_low f_x_high f_y_high
        set dx [expr {max(0, $x_low - $f_x_high, $f_x_low - $x_high)}]
        set dy [expr {max(0, $y_low - $f_y_high, $f_y_low - $y_high)}]
        if {hypot($dx, $dy) < $distance} { return 1 }
      }
    }
  }
  return 0
}

# Boxes of a net's wire on met3 and met4, as {layer x_low y_low x_high y_high}
proc clearance_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via_boxes {}
      if {[$shape getTechVia] ne "NULL"} {
        set via_boxes [[$shape getTechVia] getBoxes]
      } elseif {[$shape getVia] ne "NULL"} {
        set via_boxes [[$shape getVia] getBoxes]
      }
      # The via's place is the centre of its cut box
      set x_mid [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y_mid [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set cut_x 0
      set cut_y 0
      foreach box $via_boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          set cut_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set cut_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      foreach box $via_boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {met3 met4}} continue
        # Via boxes are relative to the via's origin; the shape's box is that
        # of the whole via, so the origin follows from the cut's centre.
        set origin_x [expr {$x_mid - [via_centre_x $via_boxes]}]
        set origin_y [expr {$y_mid - [via_centre_y $via_boxes]}]
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
      }
    } else {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {met3 met4}} continue
      lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Centre of the bounding box of a via's boxes, relative to its origin
proc via_centre_x {via_boxes} {
  set low {}
  set high {}
  foreach box $via_boxes {
    if {$low eq {} || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq {} || [$box xMax] > $high} { set high [$box xMax] }
  }
  return [expr {($low + $high) / 2}]
}
proc via_centre_y {via_boxes} {
  set low {}
  set high {}
  foreach box $via_boxes {
    if {$low eq {} || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq {} || [$box yMax] > $high} { set high [$box yMax] }
  }
  return [expr {($low + $high) / 2}]
}

# Shapes within the rule's spacing of another net's rule shape, as
# {net layer obstruction_box distance other_name}. Between two rule nets the
# one with fewer shapes on met3 and met4 is the one to move; against supply
# or macro metal, the rule net.
proc clearance_faults {block rule rule_spacing bin} {
  upvar fixed_bins fixed_bins fixed_grow fixed_grow
  set bins [dict create]
  set sizes [dict create]
  set faults {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} continue
    set boxes [clearance_boxes $net]
    dict set sizes $net [llength $boxes]

    # Fixed metal, its obstruction within 3 um of the rule net's shape
    set seen {}
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      set spacing [dict get $rule_spacing $layer]
      set grow [dict get $fixed_grow $layer]
      set window [expr {$spacing + 3000}]
      for {set bx [expr {($x_low - $spacing) / $bin}]} {$bx <= ($x_high + $spacing) / $bin} {incr bx} {
        for {set by [expr {($y_low - $spacing) / $bin}]} {$by <= ($y_high + $spacing) / $bin} {incr by} {
          if {![dict exists $fixed_bins "$layer,$bx,$by"]} continue
          foreach entry [dict get $fixed_bins "$layer,$bx,$by"] {
            lassign $entry f_x_low f_y_low f_x_high f_y_high name
            set dx [expr {max(0, $x_low - $f_x_high, $f_x_low - $x_high)}]
            set dy [expr {max(0, $y_low - $f_y_high, $f_y_low - $y_high)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $spacing} continue
            set o_x_low [expr {max($f_x_low - $grow, $x_low - $window)}]
            set o_y_low [expr {max($f_y_low - $grow, $y_low - $window)}]
            set o_x_high [expr {min($f_x_high + $grow, $x_high + $window)}]
            set o_y_high [expr {min($f_y_high + $grow, $y_high + $window)}]
            set key "$layer $o_x_low $o_y_low $o_x_high $o_y_high"
            if {$key in $seen} continue
            lappend seen $key
            lappend faults [list $net $layer [list $o_x_low $o_y_low $o_x_high $o_y_high] $distance $name]
          }
        }
      }
    }
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      set reach [dict get $rule_spacing $layer]
      for {set bx [expr {($x_low - $reach) / $bin}]} {$bx <= ($x_high + $reach) / $bin} {incr bx} {
        for {set by [expr {($y_low - $reach) / $bin}]} {$by <= ($y_high + $reach) / $bin} {incr by} {
          dict lappend bins "$layer,$bx,$by" [list $net {*}[lrange $box 1 end]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set ruled [dict exists $sizes $net]
    set seen {}
    foreach box [clearance_boxes $net] {
      lassign $box layer x_low y_low x_high y_high
      for {set bx [expr {$x_low / $bin}]} {$bx <= $x_high / $bin} {incr bx} {
        for {set by [expr {$y_low / $bin}]} {$by <= $y_high / $bin} {incr by} {
          if {![dict exists $bins "$layer,$bx,$by"]} continue
          foreach entry [dict get $bins "$layer,$bx,$by"] {
            lassign $entry other r_x_low r_y_low r_x_high r_y_high
            if {$other eq $net} continue
            if {$ruled} {
              set mine [dict get $sizes $net]
              set theirs [dict get $sizes $other]
              if {$mine > $theirs || ($mine == $theirs && [$net getName] > [$other getName])} continue
            }
            set spacing [dict get $rule_spacing $layer]
            set dx [expr {max(0, $x_low - $r_x_high, $r_x_low - $x_high)}]
            set dy [expr {max(0, $y_low - $r_y_high, $r_y_low - $y_high)}]
            set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
            if {$distance >= $spacing} continue
            # The part of the shape within the rule's spacing of the other
            # net's box
            set o_x_low [expr {max($x_low, $r_x_low - $spacing)}]
            set o_y_low [expr {max($y_low, $r_y_low - $spacing)}]
            set o_x_high [expr {min($x_high, $r_x_high + $spacing)}]
            set o_y_high [expr {min($y_high, $r_y_high + $spacing)}]
            set key "$layer $o_x_low $o_y_low $o_x_high $o_y_high"
            if {$key in $seen} continue
            lappend seen $key
            lappend faults [list $net $layer [list $o_x_low $o_y_low $o_x_high $o_y_high] $distance [$other getName]]
          }
        }
      }
    }
  }
  return $faults
}

# The via stacks of a rule net at its pins (flow/route_clock_root.tcl), as
# {x pin_y y}: an L1M1_PR and an M1M2_PR at a point inside one of the net's
# li1 pins, and an M2M3_PR on the same met2 track within one met3 pitch
proc clearance_stacks {net} {
  set vias [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL"} continue
    set name [[$shape getTechVia] getName]
    set boxes [[$shape getTechVia] getBoxes]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2 - [via_centre_x $boxes]}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2 - [via_centre_y $boxes]}]
    dict lappend vias $name [list $x $y]
  }
  if {![dict exists $vias L1M1_PR] || ![dict exists $vias M1M2_PR] || ![dict exists $vias M2M3_PR]} { return {} }
  set li1 [[ord::get_db_tech] findLayer li1]
  set pitch [[[ord::get_db_tech] findLayer met3] getPitch]
  set stacks {}
  foreach point [dict get $vias L1M1_PR] {
    lassign $point x pin_y
    if {$point ni [dict get $vias M1M2_PR]} continue
    set inside 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq $li1 && $x >= [$rect xMin] && $x <= [$rect xMax] && $pin_y >= [$rect yMin] && $pin_y <= [$rect yMax]} {
          set inside 1
        }
      }
    }
    if {!$inside} continue
    set best {}
    foreach upper [dict get $vias M2M3_PR] {
      lassign $upper upper_x upper_y
      if {$upper_x != $x || abs($upper_y - $pin_y) > $pitch} continue
      if {$best eq {} || abs($upper_y - $pin_y) < abs($best - $pin_y)} { set best $upper_y }
    }
    if {$best ne {}} { lappend stacks [list $x $pin_y $best] }
  }
  return $stacks
}

# A net's wire replaced by its via stacks alone
proc clearance_strip {net stacks} {
  set tech [ord::get_db_tech]
  odb::dbWire_destroy [$net getWire]
  if {![llength $stacks]} return
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach place $stacks {
    lassign $place x pin_y y
    $encoder newPath [$tech findLayer li1] ROUTED
    $encoder addPoint $x $pin_y
    $encoder addTechVia [$tech findVia L1M1_PR]
    $encoder addTechVia [$tech findVia M1M2_PR]
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia M2M3_PR]
  }
  $encoder end
}

proc clearance_point {dbu x y} {
  return [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# met3 pad of a stack's M2M3_PR, relative to the stack's point
foreach box [[$tech findVia M2M3_PR] getBoxes] {
  if {[$box getTechLayer] eq [$tech findLayer met3]} {
    set stack_pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set dbu [$block getDbUnitsPerMicron]
set moved_total {}
for {set round 1} {1} {incr round} {
  set faults [clearance_faults $block $rule $rule_spacing $bin]
  set nets {}
  foreach fault $faults {
    lassign $fault net layer box distance other
    lassign $box x_low y_low x_high y_high
    utl::info FLW 962 "round $round: [$net getName] on $layer [format %.3f [expr {$distance / $dbu}]] um from\
      $other at [clearance_point $dbu $x_low $y_low], rule\
      [format %.2f [expr {double([dict get $rule_spacing $layer]) / $dbu}]] um"
    if {$net ni $nets} { lappend nets $net }
  }
  if {![llength $faults]} {
    utl::info FLW 963 "round $round: no net within the CLOCK_ROOT rule's spacing of a rule net, and no rule net within it of\
      supply or macro metal, on met3 and met4;\
      [llength $moved_total] nets routed again in all"
    break
  }
  if {$round > $rounds} {
    utl::warn FLW 964 "[llength $faults] shapes of [llength $nets] nets still within the rule's spacing after\
      $rounds rounds; the clock-route report judges them"
    break
  }
  set obstructions {}
  foreach fault $faults {
    lassign $fault net layer box
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
  }
  global_route -start_incremental
  foreach net $nets {
    set stacks {}
    if {[$net getNonDefaultRule] eq $rule} { set stacks [clearance_stacks $net] }
    set kept {}
    foreach place $stacks {
      lassign $place x pin_y y
      lassign $stack_pad pad_x_low pad_y_low pad_x_high pad_y_high
      if {[fixed_near met3 [expr {$x + $pad_x_low}] [expr {$y + $pad_y_low}] [expr {$x + $pad_x_high}] \
            [expr {$y + $pad_y_high}] [dict get $rule_spacing met3]]} continue
      lappend kept $place
    }
    utl::info FLW 965 "[$net getName] routed again from [llength $kept] via stacks,\
      [expr {[llength $stacks] - [llength $kept]}] given up beside fixed metal"
    set stacks $kept
    clearance_strip $net $stacks
  }
  global_route -end_incremental
  detailed_route -verbose 0 -output_drc $::env(REPORTS_DIR)/clock_clearance_$round.rpt
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set moved_total [concat $moved_total $nets]
}
