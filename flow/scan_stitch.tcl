# Scan chains stitched by location after the first global placement
# Chain 7 takes the clk_ain registers, chains 0 to 6 split the rest into
# vertical stripes; each chain climbs one half of its stripe and comes back
# down the other, so that both its ends lie near the south edge.

global block dbu band

# Spare flops join the chains, so their islands are made first
source $::env(SPARE_TCL)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains 7
set band [expr {20 * $dbu}]

# Clock source of a pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net_in {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc q_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Serpentine through bands of rows, upwards or downwards
proc serpentine {flops upwards} {
  global band
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upwards ? $row : -$row}] $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc u_turn {flops} {
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]]
}

# Whether a clock pin's net comes from a port through buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Flops by domain
set core_flops {}
set ain_flops {}
set always_on {}
foreach inst [$block getInsts] {
  if {![regexp {__se?df} [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk_ain { lappend ain_flops $inst }
    clk_core {
      if {[ungated [[$inst findITerm CLK] getNet]]} {
        lappend always_on $inst
      } else {
        lappend core_flops $inst
      }
    }
    default { utl::error FLW 921 "[$inst getName] is clocked from '$port'" }
  }
}

# Stripes of equal count from west to east
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [u_turn [lrange $by_x $first $last]]
}
lappend chains [u_turn $ain_flops]

# Always-on flops
# The clk_core flops that no gate serves are clocked in idle, and the
# clock step gathers them beside the root gates after this stitch. Stitched
# by their placement here, their outputs ran to far neighbours: the clk_cfg
# toggle's to a stamp register with three hold buffers and a slew buffer,
# which drew 34 uW in idle, and the low count's took hold buffers too
# (route-37). They form one segment at the head of the chain of their
# stripe. Those that switch in idle come first, in the order of
# SCAN_ALWAYS_ON_ORDER, so that each feeds a near neighbour on the same
# clock net; the synchronizers, which stand still in idle, follow and lead
# out of the segment.
if {[llength $always_on]} {
  set by_name [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $always_on]
  set segment {}
  foreach pattern $::env(SCAN_ALWAYS_ON_ORDER) {
    foreach inst $by_name {
      if {$inst ni $segment && [regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend segment $inst }
    }
  }
  foreach inst $by_name {
    if {$inst ni $segment} { lappend segment $inst }
  }
  set mean_x 0
  foreach inst $segment { incr mean_x [lindex [centre $inst] 0] }
  set mean_x [expr {$mean_x / [llength $segment]}]
  set host 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    foreach inst [lindex $chains $chain] {
      if {[lindex [centre $inst] 0] <= $mean_x} { set host $chain }
    }
  }
  lset chains $host [concat $segment [lindex $chains $host]]
  utl::info FLW 924 "[llength $segment] always-on flops at the head of chain $host"
}

# No chain ends on the first stage of a synchronizer, whose output would
# then reach a port.
set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set end [llength $flops]
  while {$end > 0 && [regexp $::env(SYNC_FIRST_REGEX) [string map {\\ {}} [[lindex $flops $end-1] getName]]]} { incr end -1 }
  if {$end == 0} { utl::error FLW 922 "chain $chain holds only synchronizer stages" }
  if {$end < [llength $flops]} {
    set flops [concat [lrange $flops 0 $end-2] [lrange $flops $end end] [list [lindex $flops $end-1]]]
  }

  set previous [port_net_in "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match *conb* [[$tie getMaster] getName]]} {
        $iterm disconnect
        set used 0
        foreach pin [$tie getITerms] { if {[$pin getNet] ne "NULL" && [$pin isOutputSignal]} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $tie }
      }
    }
    if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
  }
  lappend report [format "chain %d %d %s %s" $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  utl::info FLW 923 [lindex $report end]
}

set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel [join $report "\n"]
close $channel
