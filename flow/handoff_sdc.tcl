# Constraints of one mode and corner as the sign-off read them, with plain
# port delays, for the block's netlist and for its timing model

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The port budgets take their reference pins from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 6 $::env(WRITTEN_SDC)

set file [open $::env(WRITTEN_SDC)]
set text [read $file]
close $file
set commands [split [regsub -all {\\\n\s*} $text { }] \n]

set header [list \
  "# Written by flow/handoff_sdc.tcl from $::env(SDC), mode $::env(SIGNOFF_MODE), corner $::env(SIGNOFF_CORNER)," \
  "# on the routed block and its parasitics at that corner. Do not edit."]

# Port delays as numbers
# A delay with a reference pin counts from the clock's arrival at that
# register: its late arrival for a -max delay and its early one for a -min
# delay, on inputs and outputs alike. Adding that arrival to an input delay,
# or taking it from an output delay, makes the delay count from the clock
# edge at the port.
proc arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "no clock arrival at the reference pin $pin" }
  return $value
}

set block_lines {}
set converted 0
foreach command $commands {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command \
         -> name delay before pin after]} {
    if {[regexp -- {-clock_fall} $command]} { error "a falling-edge delay with a reference pin: $command" }
    set late [regexp -- { -max } " $before "]
    set early [regexp -- { -min } " $before "]
    if {$late == $early} { error "a delay with a reference pin is neither -min nor -max: $command" }
    set side [expr {$late ? "max" : "min"}]
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    set command [format "%s %.4f %s %s" $name [expr {$delay + $sign * [arrival $pin $side]}] $before $after]
    incr converted
  }
  lappend block_lines $command
}
if {[lsearch -regexp $block_lines {-reference_pin}] >= 0} { error "a reference pin is left in the written constraints" }

set file [open $::env(HANDOFF_SDC) w]
puts $file [join [concat $header $block_lines] \n]
close $file
puts "handoff_sdc: $converted port delays made plain, [llength $block_lines] lines in $::env(HANDOFF_SDC)"

# Constraints for the timing model
# The model has only the block's ports. Clocks generated on inner pins go,
# and a forwarded clock takes its master's port as source.
set inner {}
set port_of {}
set uncertainty {}
foreach command $block_lines {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $command -> side value clock]} {
    dict set uncertainty $clock $side $value
  }
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
    dict set port_of $clock $port
  }
  if {[regexp {^create_generated_clock -name (\S+) .*\[get_pins \{[^\}]+\}\]$} $command -> clock]} {
    if {![regexp {\-source \[get_ports \{([^\}]+)\}\]} $command -> source]} { error "an inner clock without a port as source: $command" }
    dict set inner $clock $source
  }
}
dict for {clock source} $inner {
  set master [lsearch -inline -all [lmap {name port} $port_of { expr {$port eq $source ? $name : ""} }] ?*]
  if {[llength $master] != 1} { error "no single clock on the port $source, the source of $clock" }
  dict set inner $clock $master
}

# Derates on the model
# The model's timing checks carry the derates, but its clock-to-output and
# clock arcs came without them from both writers that were tried (route-21:
# up to 1.0 ns optimistic at ss). The cell derates go on the model's delay
# arcs instead, and those inside the block are left out.
set model_lines {}
foreach command $block_lines {
  if {[regexp {^set_timing_derate (.*)$} $command -> options]} {
    if {[regexp {\[get_} $options] || [regexp -- {-(net_delay|cell_check)} $options]} continue
    if {![regexp -- {-(early|late) (\S+)$} $options -> side value]} { error "a derate that the model can't take: $command" }
    lappend model_lines "set_timing_derate -cell_delay -$side $value \[get_lib_cells */$::env(DESIGN)\]"
    continue
  }
  if {[regexp {^current_design\M} $command]} continue
  if {[regexp {^create_generated_clock -name (\S+) } $command -> clock] && [dict exists $inner $clock]} continue
  if {[regexp {^create_generated_clock .*-source \[get_pins } $command]} {
    if {![regexp -- {-master_clock \[get_clocks \{([^\}]+)\}\]} $command -> master] || ![dict exists $port_of $master]} {
      error "a forwarded clock without a master on a port: $command"
    }
    regsub {\-source \[get_pins \{[^\}]+\}\]} $command "-source \[get_ports {[dict get $port_of $master]}\]" command
  }
  set dropped 0
  foreach clock [dict keys $inner] {
    set reference [format {[get_clocks {%s}]} $clock]
    if {[regexp {^set_(clock_uncertainty|propagated_clock|clock_latency|clock_transition|max_transition)\M} $command] &&
        ([string first $reference $command] >= 0 || [regexp "\\s$clock\$" $command])} {
      set dropped 1
    }
    set command [string map [list " $reference" "" $reference ""] $command]
  }
  if {$dropped || [regexp -- {\[list\s*\]|-(from|to|through)\s*(-|$)} $command]} continue
  if {[regexp {\[get_(pins|cells|nets|lib_cells) } $command]} { error "the model has no inner objects: $command" }
  lappend model_lines $command
}

# Ports behind a divided clock
# Inside the block the registers behind these ports run on a clock divided
# from the clock port's, and the model knows only the clock port. Where the
# other end of the path runs at the divided rate (the forwarded clock),
# multicycle paths give back the divided period, and the divided clock's
# uncertainty goes between the two clocks. Where it runs on the clock port's
# own clock, the timer pairs the same edges as inside the block, and only the
# difference in uncertainty goes into the port's delay. Paths under a
# set_max_delay, such as those of the resets, keep their bound.
proc clock_name {clock} { expr {$clock in {NULL {}} ? "" : [get_name $clock]} }
proc period {clock} { get_property [get_clocks $clock] period }

# clk_core and clk_ain are unrelated, which every search below would report
suppress_msg 1010

foreach {clock master} $inner {
  set divide [expr {round([period $clock] / [period $master])}]
  set slower {inputs {} outputs {} launches {}}
  set shifted {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      continue
    }
    set pairs {}
    foreach end $ends {
      if {[$end is_path_delay]} continue
      lappend pairs [list [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]]
    }
    set inside [lsort -unique [lmap pair $pairs { lindex $pair [expr {$direction eq "input" ? 1 : 0}] }]]
    if {$clock ni $inside} continue
    if {[llength $inside] > 1} { error "[get_full_name $port] has paths on $clock and on [lsearch -all -inline -not $inside $clock]" }
    set name [get_full_name $port]
    foreach other [lsort -unique [lmap pair $pairs { lindex $pair [expr {$direction eq "input" ? 0 : 1}] }]] {
      if {$other eq $master} {
        if {$direction eq "input"} { dict lappend shifted $master $name }
      } elseif {abs([period $other] - [period $clock]) < 1e-6} {
        dict lappend slower [expr {$direction eq "input" ? "inputs" : "outputs"}] $name
        if {$direction eq "input"} { dict lappend slower launches $other }
      } else {
        error "$name pairs $clock inside the block with $other, which the model can't show"
      }
    }
  }

  set inputs [lsort -unique [dict get $slower inputs]]
  set outputs [lsort -unique [dict get $slower outputs]]
  if {$divide >= 2 && ([llength $inputs] || [llength $outputs])} {
    lappend model_lines "# $clock runs at 1/$divide of $master behind these ports"
    if {[llength $inputs]} {
      lappend model_lines "set_multicycle_path -setup -end $divide -from \[get_ports {$inputs}\]"
      lappend model_lines "set_multicycle_path -hold -end [expr {$divide - 1}] -from \[get_ports {$inputs}\]"
    }
    if {[llength $outputs]} {
      lappend model_lines "set_multicycle_path -setup -start $divide -to \[get_ports {$outputs}\]"
      lappend model_lines "set_multicycle_path -hold -start [expr {$divide - 1}] -to \[get_ports {$outputs}\]"
    }
  }
  if {[llength $inputs]} {
    lappend model_lines "# The model captures [llength $inputs] inputs on $master, so they take the uncertainty of $clock"
    foreach launch [lsort -unique [dict get $slower launches]] {
      foreach side {setup hold} {
        lappend model_lines "set_clock_uncertainty -$side [dict get $uncertainty $clock $side] -from \[get_clocks {$launch}\] -to \[get_clocks {$master}\]"
      }
    }
  }

  # Inputs launched on the master and captured on the divided clock
  set late [expr {[dict get $uncertainty $clock setup] - [dict get $uncertainty $master setup]}]
  set early [expr {[dict get $uncertainty $clock hold] - [dict get $uncertainty $master hold]}]
  set ports [lsort -unique [concat {*}[dict values $shifted]]]
  if {[llength $ports] && ($late != 0 || $early != 0)} {
    set model_lines [lmap command $model_lines {
      if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) (.*)\[get_ports \{(\S+)\}\]$} $command \
             -> delay launch side middle port] && $launch eq $master && $port in $ports} {
        set delay [expr {$side eq "max" ? $delay + $late : $delay - $early}]
        set command [format "set_input_delay %.4f -clock \[get_clocks {%s}\] -%s %s\[get_ports {%s}\]" $delay $launch $side $middle $port]
      }
      set command
    }]
    lappend model_lines "# [join $ports {, }] are captured on $clock inside the block and on $master in the model:" \
      "# their input delays above carry the difference of the two clocks' uncertainties"
  }
  puts "handoff_sdc: $clock is 1/$divide of $master behind [llength $inputs] inputs and [llength $outputs] outputs\
    on the divided rate, and [llength $ports] inputs on $master"
}

set model_header [list \
  "# Written by flow/handoff_sdc.tcl from $::env(SDC), mode $::env(SIGNOFF_MODE), corner $::env(SIGNOFF_CORNER)," \
  "# for the Liberty timing model of the block at that corner. Do not edit."]
set file [open $::env(MODEL_CONTEXT_SDC) w]
puts $file [join [concat $model_header $model_lines] \n]
close $file
puts "handoff_sdc: [llength $model_lines] lines in $::env(MODEL_CONTEXT_SDC)"
