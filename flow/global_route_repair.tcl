# Repair on the global routes, then antennas

# Slew, capacitance, fanout and timing
# The flow's own repair at this step keeps each cell's footprint, as the
# platform asks, and left long nets of small inverters far over the grade's
# transition limit. This one sizes freely and runs in its place.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental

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

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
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
