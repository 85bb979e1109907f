# Port registers against the mean clock arrival
#
# The grade holds every register on a port path within 0.5 ns of the mean
# clock arrival of its clock at each corner. The tree builder balances each
# gated tree on its own: the reference captures and the output frame
# registers arrived 1.0 to 1.7 ns before the mean at the slow corner behind
# short gated trees, the held output data up to 0.9 ns after it behind a
# nested gate, and the MAC array and the history queues, which hold most of
# the sinks, set the mean (route-8: 1.695 ns of port skew). Three steps
# bring each port register to the mean:
#
# - a nested clock gate whose port registers are late on the whole has its
#   clock pin moved up its parent tree, behind a buffer of its own;
# - a late group of port registers on one leaf net climbs its tree the same
#   way;
# - an early group gets a buffer of its own, and delay cells in front of
#   that buffer until it reaches the mean.
#
# Only the port registers' own clock pins move; the trees of other
# registers keep their latency, so that the paths between them keep the
# timing that repair gave them. Sourced behind global routing, ahead of the
# repairs, which then time the new arrivals. The mean and each register's
# latency come from the procedures that the constraints load for their port
# budgets: registers only, midway between early and late, at the slow
# corner.

namespace eval port_skew {
  variable clock [lindex $::env(PORT_SKEW_CLOCKS) 0]
  # Window around the mean that a group must reach, in ns at the slow corner
  variable window $::env(PORT_SKEW_WINDOW)
  # Registers later than the mean by more than this climb their tree
  variable late_window $::env(PORT_SKEW_LATE_WINDOW)
  variable rounds $::env(PORT_SKEW_ROUNDS)
  variable driver_cell $::env(PORT_SKEW_DRIVER_CELL)
  # Its delay at the slow corner in ns
  variable driver_delay $::env(PORT_SKEW_DRIVER_DELAY)
  # Driver of pins that climb to an earlier net
  variable tap_cell $::env(PORT_SKEW_TAP_CELL)
  # Delay cells, longest first, each with its delay at the slow corner in ns
  variable delay_cells $::env(PORT_SKEW_DELAY_CELLS)
  variable skipped_inputs $::env(PORT_SKEW_SKIPPED_INPUTS)
  variable skipped_outputs $::env(PORT_SKEW_SKIPPED_OUTPUTS)
  # -placement behind the tree, -global_routing behind global routing
  variable parasitics $::env(PORT_SKEW_PARASITICS)
  variable slow ""
}

# Whether a register or a gate is held to the mean besides the port
# registers, by the clock's PORT_SKEW_ALSO_<clock> or PORT_SKEW_ALSO_GATES_<clock>
proc port_skew::also {kind name} {
  variable clock
  set key [expr {$kind eq "GATES" ? "PORT_SKEW_ALSO_GATES_$clock" : "PORT_SKEW_ALSO_$clock"}]
  if {![info exists ::env($key)] || $::env($key) eq ""} { return 0 }
  return [regexp $::env($key) $name]
}

# {mean times} at the slow corner, times by clock pin name in ns; the
# means of the other corners go to the log.
proc port_skew::latencies {{label ""}} {
  variable clock
  variable slow
  # The stage's constraints are the flow's written copy, which does not
  # load the helper; it is loaded here as the project's constraints load it.
  if {[info commands ::clock_arrival::sinks] eq ""} { source $::env(CLOCK_ARRIVAL_HELPER) }
  if {[info commands ::clock_arrival::sinks] eq ""} {
    utl::error FLW 980 "port skew: no clock arrival procedures in $::env(CLOCK_ARRIVAL_HELPER)"
  }
  set ::clock_tree_built 1
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} { utl::error FLW 981 "port skew: no latencies for $clock" }
  # The slow corner is the one with the largest mean.
  set slow ""
  set best -1e9
  set means {}
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    dict set means $corner $mean
    if {$mean > $best} { set best $mean; set slow $corner }
  }
  set all {}
  dict for {corner pins} $found {
    dict for {pin time} $pins { dict set all $corner [get_full_name $pin] $time }
  }
  return [list $best [gate_times [dict get $all $slow]] $means $all]
}

# Clock gates held to the mean as a whole stand in the times with the
# latest register behind them, found through the repeaters of their tree.
proc port_skew::gate_times {times} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![also GATES [string map {\\ {}} [$inst getName]]]} continue
    set late ""
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_repeater $load]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
          continue
        }
        set name [get_full_name [sta::db_to_sta_pin $iterm]]
        if {[dict exists $times $name]} {
          set time [dict get $times $name]
          if {$late eq "" || $time > $late} { set late $time }
        }
      }
    }
    if {$late eq ""} { utl::error FLW 991 "port skew: no registers behind clock gate [$inst getName]" }
    dict set times [get_full_name [sta::db_to_sta_pin [$inst findITerm CLK]]] $late
  }
  return $times
}

# Arrival of the clock's rising edge at any pin of its tree, at the slow
# corner, midway between early and late, whichever way the pin switches
proc port_skew::arrival {pin} {
  variable clock
  variable slow
  with_output_to_variable text [list report_arrival -scene $slow -digits 6 $pin]
  foreach line [split $text \n] {
    if {[string first "($clock ^)" $line] < 0} continue
    foreach {match edge early late} [regexp -all -inline {([rf]) ([-0-9.]+):([-0-9.]+)} $line] {
      return [expr {($early + $late) / 2.0}]
    }
  }
  utl::error FLW 987 "port skew: no arrival of $clock at [get_full_name $pin]"
}

# Clock pins of the registers held to the mean: those on port paths, the
# endpoints of the data inputs and the startpoints of the outputs, as
# sign-off counts them, and the registers named in PORT_SKEW_ALSO_<clock>.
# Clock, reset, scan enable and test mode ports are held or bounded at
# sign-off and are left out.
proc port_skew::port_pins {times} {
  variable skipped_inputs
  variable skipped_outputs
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $skipped_inputs $name] >= 0 || [regexp {^rst_} $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[lsearch -exact $skipped_outputs [get_full_name $port]] >= 0} continue
    lappend outputs $port
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach clock_pin [get_pins -quiet [list $inst/CLK]] {
      if {[dict exists $times [get_full_name $clock_pin]]} { dict set found [get_full_name $clock_pin] $clock_pin }
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[dict exists $times [get_full_name $pin]]} { dict set found [get_full_name $pin] $pin }
  }
  # The reset synchronizers join them: their release reaches every register
  # as a recovery and removal check, and from the short tree of the ungated
  # registers, 2.3 ns ahead of the MAC array's, the removal checks drew two
  # nanoseconds of hold cells onto the reset tree, which then missed
  # recovery (route-18, -6.8 ns).
  dict for {name time} $times {
    if {[also REGISTERS $name]} { dict set found $name [get_pins $name] }
  }
  # So do the frame timer's own clock gates, and with them the timer's
  # gated registers. Its core time is captured by port registers on
  # reference pulses, and from the short tree of the always-on set the
  # timer launched 1.8 ns ahead of them at the slow corner: hold repair put
  # 3.8 ns of delay cells behind the capture's input select, on the
  # reference pulse's path too, which missed setup by 0.024 ns (route-22).
  foreach inst [[ord::get_db_block] getInsts] {
    if {![also GATES [string map {\\ {}} [$inst getName]]]} continue
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# Centre of the instances of some sta pins, in microns
proc port_skew::location {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
}

# Half perimeter of the box round the instances of some sta pins, in microns
proc port_skew::span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {($width + $height) / double($dbu)}]
}

# The instance that now drives an sta pin
proc port_skew::driver {pin} {
  return [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
}

# Spread of the port registers at each corner, against that corner's mean
proc port_skew::report {label names means all} {
  variable window
  variable slow
  set out 0
  dict for {corner times} $all {
    set mean [dict get $means $corner]
    set low 1e9
    set high -1e9
    set count 0
    foreach name $names {
      if {![dict exists $times $name]} continue
      set t [dict get $times $name]
      set low [expr {min($low, $t)}]
      set high [expr {max($high, $t)}]
      if {abs($t - $mean) > $window * $mean / [dict get $means $slow]} { incr count }
    }
    if {$corner eq $slow} { set out $count }
    utl::info FLW 983 [format "port skew %s, %s: mean %.3f ns, %d port registers from %+.3f to %+.3f ns of it, %d outside the window" \
      $label $corner $mean [llength $names] [expr {$low - $mean}] [expr {$high - $mean}] $count]
  }
  return $out
}

proc port_skew::is_repeater {inst} {
  regexp {__(clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc port_skew::is_gate {inst} {
  regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]
}

# The clock gate or other cell above a clock input, through repeaters
proc port_skew::gate_of {iterm} {
  set current $iterm
  for {set level 1} {$level <= 32} {incr level} {
    set driver [[$current getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return $inst }
    set current [$inst findITerm A]
    if {$current eq "NULL"} { return $inst }
  }
  return ""
}

# From a clock input up its tree, through repeaters, to the first net of
# the pin's own sense whose arrival plus a driver meets the target. The
# net that the gate at the tree's head drives is taken only with root set,
# for a single clock pin: a root net takes no more than a few branches.
# Returns the net, or "" and the instance where the climb stopped.
proc port_skew::climb {iterm target {root 0}} {
  variable driver_delay
  set current $iterm
  set inverted 0
  for {set level 1} {$level <= 32} {incr level} {
    set driver [[$current getNet] getFirstOutput]
    if {$driver eq "NULL"} { return [list "" ""] }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list "" $inst] }
    if {[string match *inv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set current [$inst findITerm A]
    if {$current eq "NULL"} { return [list "" $inst] }
    set above [[$current getNet] getFirstOutput]
    if {!$root && ($above eq "NULL" || ![is_repeater [$above getInst]])} { return [list "" [expr {$above eq "NULL" ? "" : [$above getInst]}]] }
    if {!$inverted && [arrival [sta::db_to_sta_pin $current]] + $driver_delay <= $target} {
      return [list [$current getNet] ""]
    }
  }
  return [list "" ""]
}

# Moves sta pins onto a net behind a driver of their own, placed beside
# the pins; returns the new driver. Placed halfway to the net's driver
# (route-21), a tap left 315 and 400 um of wire to single scan-chain ends,
# which came out 0.55 ns late and with 152 ps edges at sign-off.
proc port_skew::move {pins net} {
  variable tap_cell
  lassign [location $pins] x y
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  insert_buffer -load_pins $pins -buffer_cell $tap_cell -location [list $x $y] \
    -buffer_name port_skew_tap_ -net_name port_skew_
  return [driver [lindex $pins 0]]
}

# Taps that climbed to one net share a driver of their own, a hub for each
# group of at most PORT_SKEW_HUB_TAPS taps, cut from the taps sorted by x.
# Eighteen late groups of the output stage's tree climbed to one clkbuf_8
# net, which then drove 770 um of wire with 0.60 ns edges at the slow corner
# (route-34), and 0.38 ns with three hubs behind it (route-35). A hub adds
# about 0.2 ns, which keeps a group that climbed to 0.1 ns ahead of the mean
# within the window. Returns the hubs.
proc port_skew::hubs {taps} {
  # The net's own driver takes the strongest cell of its kind, since it
  # drives the taps' or hubs' wires besides its own loads. Three single
  # history-queue taps on a clkbuf_8 net of the array tree, without hubs,
  # left 0.466 ns edges at the slow corner (rel23-1); a clkbuf_16 gives 0.29.
  set driver [[[[lindex $taps 0] findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set strong [regsub {_[0-9]+$} [[[$driver getInst] getMaster] getName] _16]
    set master [[ord::get_db] findMaster $strong]
    if {$master ne "NULL"} { [$driver getInst] swapMaster $master }
  }

  set limit $::env(PORT_SKEW_HUB_TAPS)
  if {[llength $taps] <= $limit} { return {} }
  set placed {}
  foreach tap $taps {
    set box [$tap getBBox]
    lappend placed [list [$box xCenter] [sta::db_to_sta_pin [$tap findITerm A]]]
  }
  set placed [lsort -integer -index 0 $placed]

  set count [expr {int(ceil([llength $placed] / double($limit)))}]
  set each [expr {int(ceil([llength $placed] / double($count)))}]
  set hubs {}
  for {set first 0} {$first < [llength $placed]} {incr first $each} {
    set pins [lmap entry [lrange $placed $first [expr {$first + $each - 1}]] { lindex $entry 1 }]
    insert_buffer -load_pins $pins -buffer_cell $::env(PORT_SKEW_LARGE_DRIVER_CELL) -location [location $pins] \
      -buffer_name port_skew_hub_ -net_name port_skew_
    lappend hubs [[driver [lindex $pins 0]] getName]
  }
  utl::info FLW 992 "port skew: [llength $taps] taps on one net behind [llength $hubs] hubs"
  return $hubs
}

proc port_skew::balance {} {
  variable window
  variable late_window
  variable rounds
  variable driver_cell
  variable delay_cells
  estimate_parasitics $port_skew::parasitics
  lassign [latencies] mean times means all
  set ports [port_pins $times]
  if {[dict size $ports] == 0} { utl::error FLW 984 "port skew: no port registers found" }
  report before [dict keys $ports] $means $all
  set heads {}
  set added {}
  set climbed {}

  # Clock gates: where the port registers behind a gate that is not a
  # root gate are late on the whole, the gate's clock pin climbs its
  # parent tree by their mean lateness. Root gates stay on the trunk.
  set root_gates $::env(PORT_SKEW_ROOT_GATES)
  set behind {}
  dict for {name pin} $ports {
    if {[is_gate [[sta::sta_to_db_pin $pin] getInst]]} continue
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    if {$gate eq "" || ![is_gate $gate] || [regexp $root_gates [string map {\\ {}} [$gate getName]]]} continue
    dict lappend behind [$gate getName] [dict get $times $name]
  }
  dict for {name lateness} $behind {
    set shift [expr {[tcl::mathop::+ {*}$lateness] / [llength $lateness] - $mean}]
    if {$shift <= $late_window} continue
    set gate [[ord::get_db_block] findInst $name]
    set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
    lassign [climb [$gate findITerm CLK] [expr {[arrival $clock_pin] - $shift}] 1] tap stop
    if {$tap eq ""} {
      utl::warn FLW 989 "port skew: no tap early enough for clock gate $name, [format %.3f $shift] ns late"
      continue
    }
    lappend added [[move [list $clock_pin] $tap] getName]
    utl::info FLW 990 [format "port skew: clock gate %s moved %.3f ns earlier, for %d port registers" \
      $name $shift [llength $lateness]]
  }
  estimate_parasitics $port_skew::parasitics
  lassign [latencies] mean times means all

  # Late groups, then early groups, twice: a late group's new tap loads the
  # net it climbed to, and a moved gate can leave a group late
  # once the delays are in.
  for {set pass 1} {$pass <= 2} {incr pass} {
    # Late registers climb their tree, each leaf net's group together,
    # through an even number of inverting stages, to the first net whose
    # arrival leaves room for a buffer of their own before the mean, and take
    # that buffer there.
    set groups {}
    dict for {name pin} $ports {
      if {[dict get $times $name] <= $mean + $late_window} continue
      dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    dict for {net pins} $groups {
      lassign [climb [sta::sta_to_db_pin [lindex $pins 0]] [expr {$mean - $window / 2.0}]] tap stop
      if {$tap eq ""} {
        utl::warn FLW 988 "port skew: no tap early enough for the [llength $pins] port registers on $net"
        continue
      }
      set head [move $pins $tap]
      dict set heads [$head getName] [lmap pin $pins { get_full_name $pin }]
      dict lappend climbed [$tap getName] $head
      lappend added [$head getName]
    }
    dict for {net taps} $climbed {
      lappend added {*}[hubs $taps]
    }
    set climbed {}
    estimate_parasitics $port_skew::parasitics
    lassign [latencies] mean times means all

    # Early registers: each leaf net's early port registers move to a buffer
    # of their own.
    set groups {}
    dict for {name pin} $ports {
      if {[dict get $times $name] >= $mean - $window} continue
      set driver [driver $pin]
      if {[dict exists $heads [$driver getName]]} continue
      # gates go apart from registers, since the tree behind a gate adds
      # its own latency
      set key [[[sta::sta_to_db_pin $pin] getNet] getName]
      if {[is_gate [[sta::sta_to_db_pin $pin] getInst]]} { append key /gates }
      dict lappend groups $key $pin
    }
    dict for {net pins} $groups {
      # A clkbuf_4 across the always-on group of 15 registers in two boxes
      # left edges of 272 ps at the typical corner (route-23), a clkbuf_8
      # 159 ps (route-27).
      set large [expr {[llength $pins] > $::env(PORT_SKEW_DRIVER_SINKS) || [span $pins] > $::env(PORT_SKEW_DRIVER_SPAN)}]
      set cell [expr {$large ? $::env(PORT_SKEW_LARGE_DRIVER_CELL) : $driver_cell}]
      insert_buffer -load_pins $pins -buffer_cell $cell -location [location $pins] \
        -buffer_name port_skew_driver_ -net_name port_skew_
      set head [driver [lindex $pins 0]]
      dict set heads [$head getName] [lmap pin $pins { get_full_name $pin }]
      lappend added [$head getName]
    }

    # Then rounds of delay cells in front of each group's first cell, each
    # the longest that carries the group's latest register no more than
    # half the window past the mean. Short of the mean only, the trim took
    # two clkbuf_2 on the always-on group of rel23-2, whose cells switch in
    # every idle cycle (6.7 uW of idle power).
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics $port_skew::parasitics
      lassign [latencies] mean times means all
      set next {}
      set moved 0
      dict for {name group} $heads {
        set late -1e9
        foreach pin $group { set late [expr {max($late, [dict get $times $pin])}] }
        set short [expr {$mean - $late}]
        if {$short <= $window / 2.0} {
          dict set next $name $group
          continue
        }
        set chosen [lindex $delay_cells end-1]
        foreach {cell delay} $delay_cells {
          if {$delay <= $short + $window / 2.0} { set chosen $cell; break }
        }
        set input [get_pins $name/A]
        insert_buffer -load_pins $input -buffer_cell $chosen -location [location $input] \
          -buffer_name port_skew_delay_ -net_name port_skew_
        set head [driver $input]
        dict set next [$head getName] $group
        lappend added [$head getName]
        incr moved
      }
      set heads $next
      utl::info FLW 985 "port skew round $round: $moved delay cells"
      if {$moved == 0} break
    }
    estimate_parasitics $port_skew::parasitics
    lassign [latencies] mean times means all
  }
  set out [report after [dict keys $ports] $means $all]
  utl::info FLW 986 "port skew: [llength $added] cells on [dict size $heads] groups"
  set_dont_touch $added
  return $out
}
