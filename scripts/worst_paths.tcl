# Worst setup and hold paths of a routed layout at one corner, with the clock
# arrival at the launch and capture registers

foreach lib $::env(LIBS) { read_liberty $lib }
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Parasitics, before and after the constraints
# The port budgets take the mean clock arrival of the built tree, which needs
# the wires, and a set_load after read_spef is timed wrongly until the
# parasitics are read again.
proc read_parasitics {} {
  set channel [open $::env(SPEF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
read_parasitics

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# A driven net without its wires means parasitics of another layout. Only
# drivers that reach no input (the spare cells' open outputs) may lack them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "NULL"} continue
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
    if {$bare <= 5} { puts "no parasitics: $name" }
  }
}
if {$bare} { error "$bare driven nets have no parasitics in $::env(SPEF)" }

set count $::env(PATH_COUNT)
set corner $::env(SIGNOFF_CORNER)

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc pin_name {pin} { string map {\\ {}} [get_full_name $pin] }

# Clock arrival at the launch and capture registers of one path, as the
# report gives them: the propagated network delay on each side of the data
# arrival line. Where a port launches, the launch figure is the arrival at
# the port budget's reference pin, and is marked so.
proc clock_arrivals {side start end} {
  sta::redirect_string_begin
  report_checks -path_delay $side -through $start -to $end -format full -digits 3
  set text [sta::redirect_string_end]
  set launch -
  set capture -
  set part launch
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} { set part capture }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
      if {[set $part] eq "-"} { set $part $delay }
    }
    if {$part eq "launch" && [regexp {input external delay} $line]} { set launch "$launch (port)" }
  }
  if {$launch eq "-" || $capture eq "-"} { error "no clock arrival in the report of [pin_name $end]" }
  return [list $launch $capture]
}

# Worst ends, one path each, setup (max) and hold (min)
# The path ends are read out before any report, which frees them.
foreach side $::env(PATH_DELAY) {
  set rows {}
  foreach end [lrange [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] 0 [expr {$count - 1}]] {
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    lappend rows [list [ns [$end slack]] [$end check_role] [get_property $end startpoint] \
      [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [$end pin] \
      [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]]
  }
  if {[llength $rows] == 0} { error "no $side path found at $corner" }

  set table {}
  set rank 0
  foreach row $rows {
    lassign $row slack check start launch end capture
    lassign [clock_arrivals $side $start $end] launch_arrival capture_arrival
    lappend table [join [list [incr rank] $slack $check [pin_name $start] $launch $launch_arrival [pin_name $end] \
      $capture $capture_arrival] \t]
  }
  puts "worst paths: $side at $corner, [llength $rows] of them"
  puts [join {rank slack_ns check start launch_clock launch_arrival_ns end capture_clock capture_arrival_ns} \t]
  puts [join $table \n]
  puts "worst slack $side: [ns [sta::worst_slack_cmd $side]]"
  puts ""
}

# The same paths in full, with every clock cell
foreach side $::env(PATH_DELAY) {
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
