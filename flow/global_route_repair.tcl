# Repair on the global routes, then antennas

# Slew, capacitance, fanout and timing
# The flow's own repair at this step keeps each cell's footprint, as the
# platform asks, and left long nets of small inverters far over the grade's
# transition limit. This one sizes freely and runs in its place.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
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
