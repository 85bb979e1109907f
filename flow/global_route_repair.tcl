# Repair on the global routes, then antennas

# Slew, capacitance, fanout and timing
# The flow's own repair at this step keeps each cell's footprint, as the
# platform asks, and left long nets of small inverters far over the grade's
# transition limit. This one sizes freely and runs in its place.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental

# Tree cells with slow edges
# The tree builder sizes its cells on its own estimate. A clkinv_8 of the
# array's tree that drove four leaves across 870 um of wire had edges of
# 0.341 ns at the slow corner here and 0.410 ns on the sign-off's
# extraction (lay40-1), over the grade's 0.40 ns. Every tree cell with an
# edge on its output net over CLOCK_TREE_EDGE ns takes the strongest cell
# of its kind, ahead of the port-skew balance that times the new arrivals.
set strengthened {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || $master ni $::env(CTS_TREE_CELLS)} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set edge 0.0
  foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $edge} { set edge $slew }
  }
  if {$edge <= $::env(CLOCK_TREE_EDGE)} continue
  set strong [[ord::get_db] findMaster [regsub {_[0-9]+$} $master _16]]
  if {$strong eq "NULL" || [$strong getName] eq $master} continue
  $inst swapMaster $strong
  lappend strengthened [format "%s (%.3f ns)" [$inst getName] $edge]
}
utl::info FLW 979 "[llength $strengthened] tree cells strengthened: [join $strengthened {, }]"

# Port registers against the mean clock arrival, on global-route
# parasitics, ahead of the repairs that then time the new clock arrivals
source $::env(PORT_SKEW_TCL)
foreach ::port_skew::clock $::env(PORT_SKEW_CLOCKS) {
  port_skew::balance
}

# test_mode is held at 0 for timing, and repair passes over the nets that
# case analysis holds. Its nets still need sharp edges, so the hold is
# lifted while slew and capacitance are repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)

# Hold cells on long nets, such as those into the coefficient banks' din0,
# gave slow edges, so slew and capacitance are repaired once more, and
# hold after that.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)

# Port buffers
# Logic that repair rebuilt can take an input straight from its port. Such
# a port gets a buffer in front of its logic again, so that the block's
# inputs drive buffers and inverters only.
set top_block [ord::get_db_block]
set restored 0
foreach bterm [$top_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlygate[a-z0-9]*|dlybuf[a-z0-9]*)_[0-9]+$} $master]} {
      incr logic
    }
  }
  if {$logic == 0} continue
  set box [$bterm getBBox]
  set core [$top_block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_2 -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer
  incr restored
}
utl::info FLW 971 "buffers restored at $restored input ports"

# Root clock nets again
# Repair puts repeaters on long root nets, and the nets behind them need
# the clock rule before they are routed.
source $::env(CLOCK_RULE_TCL)

# Root clock sinks in flipped rows
# A clock pin of a gate, buffer or flop in a row of the unflipped
# orientation lies between the root rule's met3 tracks, and the router
# reached it through a met2 step of 1.02 um, over the clock-route report's
# 1.0 um (route-37, route-39); in a flipped row the step is 0.17 um. Each
# cell on a root net that stands in an unflipped row moves one row up, or
# down at the top of the core, before the cells are legalized.
set row_height [[[lindex [$top_block getRows] 0] getSite] getHeight]
set core_top [[$top_block getCoreArea] yMax]
set flipped 0
foreach net $root {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getOrient] ni {R0 MY}} continue
    lassign [$inst getLocation] x y
    set step [expr {$y + 2 * $row_height > $core_top ? -$row_height : $row_height}]
    $inst setLocation $x [expr {$y + $step}]
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R180"}]
    incr flipped
  }
}
utl::info FLW 978 "$flipped root clock sinks moved into flipped rows"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The legalizer puts a moved sink back into an unflipped row where the row
# above has no room, 33 of them on lay40-4, and the router reached one
# port-skew delay cell there by 1.43 um of met1 and met2. Each such sink now
# takes the nearest free gap of a flipped row, one row up or down and within
# ROOT_SINK_REACH um in x, if there is one.
set site_width [[[lindex [$top_block getRows] 0] getSite] getWidth]
set reach [expr {round($::env(ROOT_SINK_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set taken_in_row [dict create]
proc row_take {row_y x_low x_high} {
  upvar taken_in_row taken_in_row
  dict lappend taken_in_row $row_y [list $x_low $x_high]
}
foreach inst [$top_block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach row [$top_block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} { row_take [$row_box yMin] [$box xMin] [$box xMax] }
  }
}
foreach region [$top_block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    foreach row [$top_block getRows] {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} { row_take [$row_box yMin] [$box xMin] [$box xMax] }
    }
  }
}
set placed_again {}
set left {}
foreach net $root {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getOrient] ni {R0 MY} || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set best {}
    foreach row [$top_block getRows] {
      set row_box [$row getBBox]
      if {[$row getOrient] ni {MX R180} || abs([$row_box yMin] - [$box yMin]) != $row_height} continue
      set row_x0 [$row_box xMin]
      set row_x1 [$row_box xMax]
      set taken [expr {[dict exists $taken_in_row [$row_box yMin]] ? [dict get $taken_in_row [$row_box yMin]] : {}}]
      set start $row_x0
      foreach interval [concat [lsort -integer -index 0 $taken] [list [list $row_x1 $row_x1]]] {
        lassign $interval low high
        set low [expr {min($low, $row_x1)}]
        # The site of the gap from start to low nearest the cell's x
        set x [expr {max($start, min([$box xMin], $low - $width))}]
        set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        if {$x >= $start && $x + $width <= $low && abs($x - [$box xMin]) <= $reach} {
          if {$best eq {} || abs($x - [$box xMin]) < [lindex $best 0]} { set best [list [expr {abs($x - [$box xMin])}] $x [$row_box yMin]] }
        }
        set start [expr {max($start, $high)}]
        if {$start >= $row_x1} break
      }
    }
    if {$best eq {}} {
      lappend left [$inst getName]
      continue
    }
    lassign $best cost x y
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R180"}]
    $inst setLocation $x $y
    row_take $y $x [expr {$x + $width}]
    lappend placed_again [$inst getName]
  }
}
utl::info FLW 940 "[llength $placed_again] root clock sinks placed again in flipped rows: $placed_again;\
  [llength $left] without a free gap: $left"
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# The incremental pass routes the nets that repair touched within the
# signal layers, root clock nets among them (the clk_ain entry net went to
# met1 and met2 for 150 um). A whole new pass holds them to met3 and met4.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Antennas
# The SRAM LEF copy carries gate areas on its inputs, so nets into the
# macros are repaired like the others. The margin keeps each net well under
# the ratio, because detailed routing lengthens some of them again.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log
