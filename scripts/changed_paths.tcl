# Worst path through each net of a change, at one corner, with the
# sign-off's database, parasitics and effective constraints of that corner

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(STAGE_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set delay $::env(PATH_DELAY)
set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
if {[llength $names] == 0} { error "no changed net named" }

set worst ""
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} { set net [get_nets -quiet [string map {/ \\/} $name]] }
  if {[llength $net] != 1} { error "net $name not found" }
  set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "changed net %s: no constrained path" $name]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value ne "INF" && $value > $slew} { set slew $value }
  }
  puts [format "changed net %s: %s slack %.3f ns, slowest transition %.3f ns, %s -> %s" $name $delay $slack $slew \
    $start $end]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts [format "worst %s slack through the changed nets: %.3f ns" $delay $worst]
