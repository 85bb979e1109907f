# Standard-cell power of one activity window at the typical corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}

# Layout with estimated wires, or the synthesized netlist alone
if {$::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_DEF) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

# cell by cell, for the breakdown by clock group
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] -digits 9 -format json > $::env(POWER_INSTANCES)
}
