# Spare-cell islands from the plan, placed beside their logic after the first global placement

global block dbu blocked core_box guide_members
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix sky130_fd_sc_hd__

proc plain {object} { string map {\\ {}} [$object getName] }
proc um {value} { global dbu; expr {$value / double($dbu)} }
proc dbu {value} { global dbu; expr {round($value * $dbu)} }

# Plan
set channel [open $::env(SPARE_PLAN)]
set header [split [gets $channel] \t]
set kinds [lrange $header 4 end]
set plan {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  lappend plan [split $line \t]
}
close $channel

set tie_master [$db findMaster ${prefix}conb_1]
foreach kind $kinds {
  if {[$db findMaster $prefix$kind] eq "NULL"} { utl::error FLW 931 "spare kind $kind is not in the library" }
}

# Blocked areas
# Every SRAM grown by the clearance, which covers its halo and the read
# capture strips along its pin edge, and every guide of the floorplan but,
# for the islands of SPARE_GUIDE_ISLANDS, those that hold the island's own
# logic. A lane's guide fills the channel
# between two SRAMs, and outside it the nearest free box can stand a few
# hundred micrometres from the lane's logic.
set clearance $::env(SPARE_SRAM_CLEARANCE)
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[um [$box xMin]] - $clearance}] [expr {[um [$box yMin]] - $clearance}] \
    [expr {[um [$box xMax]] + $clearance}] [expr {[um [$box yMax]] + $clearance}] ""]
}
set guide_members [dict create]
foreach region [$block getRegions] {
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { lappend members [plain $inst] }
  }
  dict set guide_members [$region getName] $members
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {[um [$box xMin]] - 2}] [expr {[um [$box yMin]] - 2}] \
      [expr {[um [$box xMax]] + 2}] [expr {[um [$box yMax]] + 2}] [$region getName]]
  }
}

# Guides that hold cells of the given logic
proc own_guides {logic} {
  global guide_members
  set own {}
  dict for {name members} $guide_members {
    foreach member $members {
      if {[regexp $logic $member]} { lappend own $name; break }
    }
  }
  return $own
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Nearest free box of the given size to a point, searched in square rings
# of 5 um steps, inside the given guides if need be
proc free_box {x y width height own} {
  global blocked core_box
  lassign $core_box cx0 cy0 cx1 cy1
  set step 5.0
  for {set ring 0} {$ring < 200} {incr ring} {
    set offsets {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      lappend offsets [list $i -$ring] [list $i $ring]
      if {abs($i) != $ring} { lappend offsets [list -$ring $i] [list $ring $i] }
    }
    set best ""
    foreach offset $offsets {
      lassign $offset i j
      set x0 [expr {$x + $i * $step - $width / 2.0}]
      set y0 [expr {$y + $j * $step - $height / 2.0}]
      if {$x0 < $cx0 + 5 || $y0 < $cy0 + 5 || $x0 + $width > $cx1 - 5 || $y0 + $height > $cy1 - 5} continue
      set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
      set free 1
      foreach other $blocked {
        if {[lindex $other 4] ni $own && [overlaps $box $other]} { set free 0; break }
      }
      if {!$free} continue
      set distance [expr {hypot($i, $j)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $box] }
    }
    if {$best ne ""} { return [lindex $best 1] }
  }
  utl::error FLW 932 [format "no free box of %.0f x %.0f um near (%.0f, %.0f)" $width $height $x $y]
}

# Trial placement for the centres of the units
# The first global placement leaves the pins out and runs without timing,
# so the units stood up to 460 um from where the full placement put them
# (the input capture and the stream control). The pins take their fixed
# places here, as they will at pin placement, and the cells are placed
# again with the full placement's options.
source $::env(PRE_IO_PLACEMENT_TCL)
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -force_center_initial_place \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lappend cells [list [plain $inst] $inst]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set density $::env(SPARE_DENSITY)
set tie_loads $::env(SPARE_TIE_LOADS)

set report {}
foreach entry $plan {
  lassign $entry island logic gate_pattern limit
  set counts [lrange $entry 4 end]

  # Centre of the island's logic
  set sum_x 0.0
  set sum_y 0.0
  set members 0
  foreach item $cells {
    lassign $item name inst
    if {![regexp $logic $name]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr members
  }
  if {!$members} { utl::error FLW 933 "island $island: no cell matches $logic" }
  set centre_x [um [expr {$sum_x / $members}]]
  set centre_y [um [expr {$sum_y / $members}]]

  # Clock leaf of the island's flops
  set gate ""
  foreach item $cells {
    if {[regexp $gate_pattern [lindex $item 0]]} { set gate [lindex $item 1]; break }
  }
  if {$gate eq "" || ![string match *dlclkp* [[$gate getMaster] getName]]} {
    utl::error FLW 934 "island $island: no clock gate matches $gate_pattern"
  }
  set leaf [[$gate findITerm GCLK] getNet]

  # Cells in placement order, a tie cell ahead of each group that it serves
  set order {}
  set pins 0
  set area 0.0
  foreach kind $kinds count $counts {
    set master [$db findMaster $prefix$kind]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SCD SCE}} { incr inputs }
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$pins == 0 || $pins + $inputs > $tie_loads} {
        lappend order tie
        set pins 0
        set area [expr {$area + [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
      }
      lappend order $kind
      incr pins $inputs
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }

  # Island box, square at the plan's density
  set side [expr {sqrt($area / $density)}]
  set own [expr {[regexp $::env(SPARE_GUIDE_ISLANDS) $island] ? [own_guides $logic] : {}}]
  set box [free_box $centre_x $centre_y $side $side $own]
  lappend blocked [list [expr {[lindex $box 0] - 10}] [expr {[lindex $box 1] - 10}] \
    [expr {[lindex $box 2] + 10}] [expr {[lindex $box 3] + 10}] ""]
  lassign $box x0 y0 x1 y1

  set region [odb::dbRegion_create $block spare_$island]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]

  # A guide gives up the island's box, since the island's cells are no
  # members of it: left inside, the legality check counted every spare cell
  # of the islands in guides as out of its region (427 cells on lay40-3). The
  # database keeps a region's boxes, so the guide is made again.
  lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] i_x0 i_y0 i_x1 i_y1
  foreach name $own {
    set guide [$block findRegion $name]
    set boxes [lmap box [$guide getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set overlapped 0
    foreach box $boxes {
      lassign $box g_x0 g_y0 g_x1 g_y1
      if {$i_x0 < $g_x1 && $i_x1 > $g_x0 && $i_y0 < $g_y1 && $i_y1 > $g_y0} { set overlapped 1 }
    }
    if {!$overlapped} continue
    set type [$guide getRegionType]
    set guide_cells {}
    foreach group [$guide getGroups] {
      lappend guide_cells {*}[$group getInsts]
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $guide
    set guide [odb::dbRegion_create $block $name]
    $guide setRegionType $type
    foreach box $boxes {
      lassign $box g_x0 g_y0 g_x1 g_y1
      if {$i_x0 >= $g_x1 || $i_x1 <= $g_x0 || $i_y0 >= $g_y1 || $i_y1 <= $g_y0} {
        odb::dbBox_create $guide $g_x0 $g_y0 $g_x1 $g_y1
        continue
      }
      foreach piece [list [list $g_x0 $g_y0 $i_x0 $g_y1] [list $i_x1 $g_y0 $g_x1 $g_y1] \
          [list [expr {max($g_x0, $i_x0)}] $g_y0 [expr {min($g_x1, $i_x1)}] $i_y0] \
          [list [expr {max($g_x0, $i_x0)}] $i_y1 [expr {min($g_x1, $i_x1)}] $g_y1]] {
        lassign $piece p_x0 p_y0 p_x1 p_y1
        if {$p_x1 > $p_x0 && $p_y1 > $p_y0} { odb::dbBox_create $guide $p_x0 $p_y0 $p_x1 $p_y1 }
      }
    }
    set group [odb::dbGroup_create $guide $name]
    foreach cell $guide_cells { $group addInst $cell }
  }

  set group [odb::dbGroup_create $region spare_$island]

  # Rows inside the box
  set slots {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[um [$row_box yMin]] < $y0 || [um [$row_box yMax]] > $y1} continue
    lappend slots [list [$row_box yMin] [$row getOrient] [$row_box xMin]]
  }
  set slots [lsort -integer -index 0 $slots]
  set slot 0
  set x_limit [dbu $x1]
  lassign [lindex $slots 0] row_y row_orient row_x0
  set x [expr {$row_x0 + $site_width * int(ceil(([dbu $x0] - $row_x0) / double($site_width)))}]
  set x_start $x

  # Cells
  set held {}
  set tie ""
  set number 0
  set ties 0
  foreach kind $order {
    if {$kind eq "tie"} {
      set inst [odb::dbInst_create $block $tie_master "spare_${island}_tie_$ties"]
      incr ties
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $prefix$kind] "spare_${island}_$number"]
      incr number
    }
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x_limit} {
      incr slot
      if {$slot >= [llength $slots]} { utl::error FLW 935 "island $island: box too small for its cells" }
      lassign [lindex $slots $slot] row_y row_orient
      set x $x_start
    }
    $inst setOrient $row_orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width + $site_width}]
    $group addInst $inst

    if {$kind eq "tie"} {
      set tie $inst
      set low ""
      set high ""
      lappend held $inst
      continue
    }

    # Inputs tied low, the flop's reset high; the flop's scan pins join
    # its chain when the chains are stitched.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch -- [$mterm getName] {
        CLK { $iterm connect $leaf }
        SCE { $iterm connect $scan_enable }
        SCD { }
        RESET_B {
          if {$high eq ""} {
            set high [odb::dbNet_create $block "[$tie getName]_hi"]
            lappend held $high
            [$tie findITerm HI] connect $high
          }
          $iterm connect $high
        }
        default {
          if {$low eq ""} {
            set low [odb::dbNet_create $block "[$tie getName]_lo"]
            lappend held $low
            [$tie findITerm LO] connect $low
          }
          $iterm connect $low
        }
      }
    }
    # Flops stay free, since the tree builder stops at a register that
    # repair may not touch.
    if {![string match sdf* $kind]} { lappend held $inst }
  }

  # Gates, ties and tie nets held against repair once they are connected
  foreach object $held { $object setDoNotTouch 1 }

  set distance [expr {hypot(($x0 + $x1) / 2.0 - $centre_x, ($y0 + $y1) / 2.0 - $centre_y)}]
  lappend report [format "island %s box %.1f %.1f %.1f %.1f logic %d cells centre %.1f %.1f distance %.1f limit %s spares %d ties %d gate %s guides %s" \
    $island $x0 $y0 $x1 $y1 $members $centre_x $centre_y $distance $limit $number $ties [plain $gate] \
    [expr {[llength $own] ? [join $own ,] : "none"}]]
  utl::info FLW 936 [lindex $report end]
}

global_connect

set channel [open $::env(REPORTS_DIR)/spare_islands.txt w]
puts $channel [join $report "\n"]
close $channel
