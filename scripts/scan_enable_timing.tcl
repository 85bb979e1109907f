# Scan enable into the scan-mux selects, timed under the shift constraints
# with scan_en free, on the routed block at one corner

read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals at the selects, from the port's own arrival
set port_arrival ""
set latest -1e9
set earliest 1e9
set count 0
set selects [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
with_output_to_variable text {
  report_checks -from [get_ports scan_en] -through [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]] \
    -path_delay $::env(PATH_DELAY) -digits 3
}
foreach line [split $text \n] {
  if {[regexp {([-0-9.]+)\s+[v^] scan_en \(in\)} $line -> value]} {
    set port_arrival $value
  }
}
if {$port_arrival eq ""} { error "no arrival at the scan_en port" }
with_output_to_variable ends {
  report_checks -from [get_ports scan_en] -path_delay $::env(PATH_DELAY) -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3
}
foreach line [split $ends \n] {
  if {[regexp {^(\S+/SCE)\s.*?\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
    set latest [expr {max($latest, $arrival - $port_arrival)}]
    set earliest [expr {min($earliest, $arrival - $port_arrival)}]
    incr count
  }
}
if {$count == 0} { error "no scan-mux select timed from scan_en" }
set period [get_property [get_clocks clk_core] period]
puts [format "scan_en: %d selects of %d endpoints, port to select %.3f to %.3f ns (%s), shift period %.3f ns" \
  $count [llength $selects] $earliest $latest $::env(PATH_DELAY) $period]
