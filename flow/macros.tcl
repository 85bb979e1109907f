# Macro rows, channel blockages and placement guides

global block dbu core_x0 pitch top_offset height segment

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set inset $::env(MACRO_INSET)
set gap $::env(MACRO_GAP)
set band $::env(LANE_BAND)
set pitch 6.9
set top_offset 1.15

# Instances by query
set history {}
set coefficient {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $::env(HISTORY_SRAM_REGEX) $name -> index]} {
    lappend history [list $index $inst]
  } elseif {[regexp $::env(COEF_EVEN_REGEX) $name]} {
    set bank_even $inst
  } elseif {[regexp $::env(COEF_ODD_REGEX) $name]} {
    set bank_odd $inst
  } else {
    utl::error FLW 901 "macro $name belongs to no row"
  }
}
set history [lsort -integer -index 0 $history]
if {[llength $history] != 8 || ![info exists bank_even] || ![info exists bank_odd]} {
  utl::error FLW 902 "expected eight history SRAMs and two coefficient banks"
}

set master [[lindex $history 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

proc snap_x {x} {
  global core_x0
  return [expr {$core_x0 + 0.46 * floor(($x - $core_x0) / 0.46 + 1e-6)}]
}

# Top edge moved onto the nearest 6.9 um line plus the offset, so that the
# pins' tracks line up with the upper routing grid.
proc bottom_for_top {top} {
  global pitch top_offset height
  set line [expr {round(($top - $top_offset) / $pitch)}]
  return [expr {$line * $pitch + $top_offset - $height}]
}

proc put {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# History rows, east-aligned
set north_y [bottom_for_top [expr {$core_y1 - $inset}]]
set south_y [bottom_for_top [expr {$core_y0 + $inset + $height}]]
set row_x {}
for {set column 3} {$column >= 0} {incr column -1} {
  set x [snap_x [expr {$core_x1 - $inset - $width - (3 - $column) * ($width + $gap)}]]
  set row_x [linsert $row_x 0 $x]
}
foreach entry $history {
  lassign $entry index inst
  set column [expr {$index % 4}]
  if {$index < 4} {
    put $inst [lindex $row_x $column] $north_y R0
  } else {
    put $inst [lindex $row_x $column] $south_y MX
  }
}

# Coefficient banks at the west end of the channel, port-0 edges facing
set channel_x0 [lindex $row_x 0]
set channel_y0 [expr {$south_y + $height}]
set channel_y1 $north_y
set even_y [bottom_for_top [expr {$channel_y1 - $band}]]
set odd_y [bottom_for_top [expr {$channel_y0 + $band + $height}]]
put $bank_even $channel_x0 $even_y R0
put $bank_odd $channel_x0 $odd_y MX
utl::info FLW 903 [format "channel %.1f to %.1f um, slot between banks %.1f um" \
  $channel_y0 $channel_y1 [expr {$even_y - $odd_y - $height}]]

# Soft blockages in the gaps of each row
foreach y [list $north_y $south_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[lindex $row_x $column] + $width}]
    set x1 [lindex $row_x [expr {$column + 1}]]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
    $blockage setSoft
  }
}

# Placement guides
# Members stay in their boxes, and the placer keeps other cells out of them,
# so each box covers only what its members need.
proc guide {name box insts} {
  global block dbu
  if {![llength $insts]} { utl::error FLW 904 "guide $name matches no cell" }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  utl::info FLW 905 [format "guide %s: %d cells in %.0f x %.0f um" $name [llength $insts] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

set middle_y [expr {($channel_y0 + $channel_y1) / 2.0}]
set capture_depth 30
set segment 50
set lane_depth 260
set half_gap [expr {$gap / 2.0}]
set lanes [dict create]
set slot {}
set output {}
set gates {}
set core_clock [[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $::env(LANE_REGEX) $name -> lane]} {
    dict lappend lanes $lane $inst
  } elseif {[string match u_array/* $name] || [string match u_coef/* $name]} {
    lappend slot $inst
  } elseif {[string match u_output/* $name]} {
    lappend output $inst
  } elseif {[regexp {^u_clocks/u_[a-z_]+_gate/u_cell$} $name] && [[$inst findITerm CLK] getNet] eq $core_clock} {
    lappend gates $inst
  }
}

# Read capture
# Each SRAM output pin drives at most 27.6 fF, so the flops that take its
# dout0 stand in strips along the pin edge, one for every 50 um of pins,
# which keeps each flop within about 60 um of its pin.
# A read net whose loads are all such flops is left as it is by every
# repair. Buffers that repair put on two of them could not stand in the
# strips, were legalized 150 to 300 um away, and the SRAM pins then drove
# 37 to 41 fF (route-23 and route-24).
proc capture_flops {inst} {
  set flops [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_x [expr {[[$iterm getBBox] xCenter] / double($::dbu)}]
    set only_flops 1
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {$cell eq $inst} continue
      if {[regexp $::env(FLOP_REGEX) [[$cell getMaster] getName]]} {
        dict lappend flops $pin_x $cell
      } else {
        set only_flops 0
      }
    }
    if {$only_flops} { $net setDoNotTouch 1 }
  }
  return $flops
}

proc capture_guides {name inst y0 y1} {
  global segment
  set x0 [expr {[[$inst getBBox] xMin] / double($::dbu)}]
  set strips [dict create]
  dict for {pin_x cells} [capture_flops $inst] {
    dict lappend strips [expr {int(($pin_x - $x0) / $segment)}] {*}$cells
  }
  set captured {}
  foreach index [lsort -integer [dict keys $strips]] {
    set cells [lsort -unique [dict get $strips $index]]
    set strip_x0 [expr {$x0 + $index * $segment}]
    guide ${name}_$index [list $strip_x0 $y0 [expr {$strip_x0 + $segment}] $y1] $cells
    lappend captured {*}$cells
  }
  return $captured
}

set captured {}
foreach entry $history {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [lindex $row_x $column]
  set x0 [expr {max($channel_x0, $x - $half_gap)}]
  set x1 [expr {min($core_x1 - $inset, $x + $width + $half_gap)}]
  if {$index < 4} {
    set flops [capture_guides capture_$index $inst [expr {$north_y - $capture_depth}] $north_y]
    set lane_y0 [expr {$index == 0 ? $even_y + $height : $north_y - $lane_depth}]
    set lane_box [list $x0 $lane_y0 $x1 [expr {$north_y - $capture_depth}]]
  } else {
    set flops [capture_guides capture_$index $inst $channel_y0 [expr {$channel_y0 + $capture_depth}]]
    set lane_y1 [expr {$index == 4 ? $odd_y : $channel_y0 + $lane_depth}]
    set lane_box [list $x0 [expr {$channel_y0 + $capture_depth}] $x1 $lane_y1]
  }
  lappend captured {*}$flops
  if {[dict exists $lanes $index]} {
    set members {}
    foreach cell [dict get $lanes $index] {
      if {$cell ni $flops} { lappend members $cell }
    }
    guide lane_$index $lane_box $members
  }
}

# Slot between the coefficient banks
# Both banks' read captures line their pin edges. The configuration
# registers that drive the banks' din0 join the slot, since their long nets
# there broke the transition limit.
set slot_y0 [expr {$odd_y + $height}]
lappend captured {*}[capture_guides coef_even $bank_even [expr {$even_y - $capture_depth}] $even_y]
lappend captured {*}[capture_guides coef_odd $bank_odd $slot_y0 [expr {$slot_y0 + $capture_depth}]]
foreach bank [list $bank_even $bank_odd] {
  foreach iterm [$bank getITerms] {
    if {![string match din0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[regexp $::env(FLOP_REGEX) [[$cell getMaster] getName]] && $cell ni $slot} { lappend slot $cell }
  }
}
set slot_box [list $channel_x0 [expr {$slot_y0 + $capture_depth}] [expr {$channel_x0 + $width + $gap}] \
  [expr {$even_y - $capture_depth}]]
set members {}
foreach cell $slot {
  if {$cell ni $captured} { lappend members $cell }
}
guide interpolator $slot_box $members
set east_x1 [expr {$core_x1 - $inset}]
guide output [list [expr {$east_x1 - 400}] [expr {$middle_y - 250}] $east_x1 [expr {$middle_y + 250}]] $output

# Root clock gates below the clock entry, between H1 and H2
# Each clk_core gate gets a box of its own, ROOT_GATE_SPACING um from the
# next, which no other cell enters. The router tapers a root wire in the
# routing cells around each pin, so the gates stand several cells apart and
# the wires between them keep to met3 and met4. At 100 um the repeater's
# branches to the gates took 1.05 mm of the root rule's met4 (release 1.0).
# Each box is one row of the flipped orientation, 24 um long so that a tap
# leaves room for the gate. There the gate's clock pin lies under a met3
# track, and the router reaches it from met3 with a 0.17 um step on met2;
# in the other rows the step was 0.85 to 1.19 um, over the clock-route
# report's 1.0 um at two gates (release 1.0).
# The clk_ain gate and the configuration activity gate stay free and go to
# their own registers.
proc flipped_row {y} {
  global block dbu
  set best ""
  foreach row [$block getRows] {
    if {[$row getOrient] ne "MX"} continue
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {$best eq ""} { utl::error FLW 908 "no flipped row near $y" }
  return [lrange $best 1 2]
}

set entry_x [expr {([lindex $row_x 1] + $width + [lindex $row_x 2]) / 2.0}]
set columns 4
set spacing $::env(ROOT_GATE_SPACING)
set number 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set x [expr {$entry_x + ($number % $columns - ($columns - 1) / 2.0) * $spacing}]
  lassign [flipped_row [expr {$middle_y + ($number / $columns - 0.5) * $spacing}]] y0 y1
  guide root_gate_$number [list [expr {$x - 12}] $y0 [expr {$x + 12}] $y1] [list $gate]
  incr number
}

# Frame timer beside the root gates
# The timer's low count, its tick and its two gates run in idle. Left to
# the placer, the timer stood 500 um west of the root gates, and its
# always-on branch drew 0.12 mW of the 1.03 mW of idle power (route-21).
# Its box lies south-west of the gate columns, next to the rows of gathered
# always-on registers, at half density for its cells.
set timer {}
set timer_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_control/u_timer/* [string map {\\ {}} [$inst getName]]]} continue
  lappend timer $inst
  set master [$inst getMaster]
  set timer_area [expr {$timer_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
# The cells that take the low count join the box, so that the count's
# nets stay inside it: placed by their other logic, they spread over
# 250 um, and the low count's nets with their repair buffers drew 0.19 mW
# in idle (route-22). Each passes the count on only when it selects it.
set low_count {}
foreach inst $timer {
  if {[regexp $::env(TIMER_LOW_COUNT) [string map {\\ {}} [$inst getName]]]} { lappend low_count [[$inst findITerm Q] getNet] }
}
if {![llength $low_count]} { utl::error FLW 906 "no frame timer register matches $::env(TIMER_LOW_COUNT)" }
set takers 0
while {[llength $low_count]} {
  set low_count [lassign $low_count net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $timer || [[$inst getMaster] getType] ne "CORE"} continue
    lappend timer $inst
    incr takers
    set master [$inst getMaster]
    set timer_area [expr {$timer_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend low_count [$output getNet] }
      }
    }
  }
}
utl::info FLW 907 "$takers cells take the frame timer's low count"
set timer_side [expr {sqrt($timer_area / $::env(TIMER_DENSITY))}]
set timer_x1 [expr {$entry_x + $::env(TIMER_OFFSET_X)}]
set timer_y1 [expr {$middle_y + $::env(TIMER_OFFSET_Y)}]
guide frame_timer [list [expr {$timer_x1 - $timer_side}] [expr {$timer_y1 - $timer_side}] $timer_x1 $timer_y1] $timer
