# Floorplan and scan targets on a placed database and the flow's settings.
# Run by the layout tool with STAGE_ODB and FLOW_CONFIG set; exits 1 on a fault.

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL: $text"
}
proc plain {object} { string map {\\ {}} [$object getName] }

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# Settings of the flow
set config [read [open $::env(FLOW_CONFIG)]]
proc setting {name} {
  global config
  if {![regexp -line "^export $name = (.*)\$" $config -> value]} { fault "setting $name is missing"; return "" }
  return [string trim $value]
}
if {[setting MIN_ROUTING_LAYER] ne "met1" || [setting MAX_ROUTING_LAYER] ne "met4"} { fault "signal layers are not met1 to met4" }
if {[setting MIN_CLK_ROUTING_LAYER] ne "met3"} { fault "clock layers do not start at met3" }
set fastroute [read [open [string map [list {$(PROJECT)} [file dirname [file dirname [file normalize $::env(FLOW_CONFIG)]]]] [setting FASTROUTE_TCL]]]]
if {![regexp -line {^set_routing_layers -signal met1-met4$} $fastroute]} { fault "routing script does not hold signals to met1-met4" }
if {![regexp -line {^set_routing_layers -clock met3-met4$} $fastroute]} { fault "routing script does not hold clocks to met3-met4" }

# Outline and utilization
set width [expr {[um [$core dx]]}]
set height [expr {[um [$core dy]]}]
if {abs($width / $height - 1.5) > 0.01} { fault [format "core aspect %.3f, not 1.5" [expr {$width / $height}]] }
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um)" $utilization $cell_area $macro_area $width $height]
if {$utilization < 44.0 || $utilization > 52.0} { fault [format "utilization %.1f%% lies outside 44 to 52%%" $utilization] }

# Macro rows and orientation
set history {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [plain $inst]
  if {[regexp {^u_history/gen_sram\[([0-9])\]} $name -> index]} { dict set history $index $inst }
  if {[regexp {u_bank_even} $name]} { set even $inst }
  if {[regexp {u_bank_odd} $name]} { set odd $inst }
}
if {[dict size $history] != 8 || ![info exists even] || ![info exists odd]} {
  fault "history or coefficient SRAMs are missing"
} else {
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [dict get $history $index]
    set box [$inst getBBox]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orient} { fault "H$index is [$inst getOrient], not $orient" }
    set inset [expr {$index < 4 ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
    if {$inset < 10 || $inset > 22} { fault [format "H%d lies %.1f um from its core edge" $index $inset] }
    if {$index % 4 == 3 && abs([um [expr {[$core xMax] - [$box xMax]}]] - 15) > 2} { fault "H$index is not inset 15 um from the east edge" }
    if {$index % 4 > 0} {
      set gap [um [expr {[$box xMin] - [[[dict get $history [expr {$index - 1}]] getBBox] xMax]}]]
      if {$gap < 40 || $gap > 60} { fault [format "gap of %.1f um west of H%d" $gap $index] }
    }
  }
  if {[$even getOrient] ne "R0" || [$odd getOrient] ne "MX"} { fault "coefficient banks are not R0 above MX" }
  if {[[$even getBBox] yMin] <= [[$odd getBBox] yMax]} { fault "bank E does not stand above bank O" }
  if {[[$even getBBox] xMin] != [[[dict get $history 0] getBBox] xMin]} { fault "coefficient banks do not start at the channel's west end" }
  foreach inst [concat [dict values $history] $even $odd] {
    set offset [expr {fmod([um [[$inst getBBox] yMax]], 6.9)}]
    if {$offset < 0.8 || $offset > 1.5} { fault [format "%s top edge %.2f um above a 6.9 um line" [plain $inst] $offset] }
  }
}

# Keep-outs: no cell in a macro's halo once cells are legal, no row piece
# too short for a tap
set halo [expr {round([setting MACRO_HALO] * $dbu) - 1}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend boxes [$inst getBBox] }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} { incr intruders }
  }
}
if {$intruders && [info exists ::env(LEGAL)]} { fault "$intruders cells inside macro halos" }
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14} { fault "row [$row getName] is under 14 um long" }
}

# Pin sides
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {
  {^(ain_|clk_ain$|rst_ain_n$)} west
  {^(ref_|clk_core$|rst_core_n$)} north
  {^out_} east
  {^(cfg_|clk_cfg_out$|rst_cfg_n$|test_mode$|scan_)} south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} { fault "supply pin of $name on [[$box getTechLayer] getName]" }
        if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} { fault "supply pin of $name off the west and east edges" }
      }
    }
    continue
  }
  if {![llength [$bterm getBPins]]} { fault "port $name is not placed"; continue }
  set expected ""
  foreach {pattern edge} $sides { if {[regexp $pattern $name]} { set expected $edge } }
  if {[side $bterm] ne $expected} { fault "port $name on the [side $bterm] edge, not $expected" }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer eq "met5"} { fault "port $name on met5" }
  if {[string match scan_* $name] && [um [[[lindex [$bterm getBPins] 0] getBBox] xMax]] > [um [$die dx]] / 4.0} {
    fault "scan port $name outside the west part"
  }
}
if {[dict size $history] == 8} {
  set entry [um [[[$block findBTerm clk_core] getBBox] xCenter]]
  if {$entry < [um [[[dict get $history 1] getBBox] xMax]] || $entry > [um [[[dict get $history 2] getBBox] xMin]]} {
    fault "clk_core does not enter between H1 and H2"
  }
}

# Scan chains
# The scan input that a net reaches, through buffers and inverters that
# repair may have put in; a chain net must reach exactly one.
proc next_scan_input {net chain} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found port }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $iterm
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set pin [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set scan_flops {}
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__s?e?df} $master] && ![regexp {__se?df} $master]} { fault "flop [plain $inst] is not a scan flop" }
  if {[regexp {__se?df} $master]} { dict set scan_flops $inst 0 }
  if {[string match *sdlclkp* $master] && [[$inst findITerm SCE] getNet] ne $test_mode} {
    fault "clock gate [plain $inst] has its test enable off test_mode"
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  while {1} {
    if {$net eq "NULL"} { fault "chain $chain is broken after $length flops"; break }
    set next [next_scan_input $net $chain]
    if {[llength $next] != 1} { fault "chain $chain reaches [llength $next] scan inputs after $length flops"; break }
    if {$next eq "port"} break
    set inst [$next getInst]
    if {[dict get $scan_flops $inst]} { fault "[plain $inst] lies on two chains"; break }
    dict set scan_flops $inst 1
    incr length
    set last $inst
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { fault "[plain $inst] has no scan enable" }
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$chain == 7 && $clocks ne "clk_ain"} { fault "chain 7 holds clocks $clocks" }
  if {$chain < 7 && "clk_ain" in $clocks} { fault "chain $chain holds clk_ain registers" }
  if {$last ne "" && [regexp {stages\[0\]} [plain $last]]} { fault "chain $chain ends on synchronizer stage [plain $last]" }
  puts "chain $chain: $length flops on [join $clocks {, }]"
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} { fault "$missing scan flops are on no chain" }

if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel [expr {[llength $faults] ? [join $faults "\n"] : "passed"}]
  close $channel
}
if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: passed"
