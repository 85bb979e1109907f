# Clock-network transitions against the grade's clock limit, at one corner,
# on the routed block with the sign-off's parasitics

read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set limit $::env(CLOCK_SLEW_LIMIT)
set count 0
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  incr count
  if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
}
if {$count == 0} { error "no clock-network pin found" }
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "OVER %.3f ns %s" {*}$entry]
}
puts [format "clock-network pins: %d, over %.2f ns: %d" $count $limit [llength $over]]
