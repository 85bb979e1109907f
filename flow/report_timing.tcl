# Timing of a stage at one corner, by clock and by the worst paths
read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) { read_liberty $lib }

# Behind the tree the SDC counts port budgets from the tree's arrivals.
if {[info exists ::env(TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(TREE)]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -from [all_registers] -to [all_registers -clock clk_core] -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [all_registers] -to [all_registers -clock clk_core] -group_path_count 3 -fields {fanout cap slew}
