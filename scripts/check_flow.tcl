# Flow check: constraints that match nothing, unconstrained endpoints,
# macros that are not legal, supplies left open.
# Run by the layout tool with STAGE_ODB, LIBS, SDC and CHECKS set (some of
# constraints, macros, supplies, grid); exits 1 on a fault. The grid is
# checked before placement, since cells that are not yet legal sit off the
# rails.

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL: $text"
}

read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set checks $::env(CHECKS)

# Queries that find nothing
# Each SDC query is wrapped, so that an empty result is a fault and not the
# warning that the timer would give.
if {"constraints" in $checks} {
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    set found [COMMAND_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} { fault "COMMAND $args matches nothing" }
    return $found
  }]
}
foreach sdc $::env(SDC) { read_sdc $sdc }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ${command}_unchecked $command
}

# Unconstrained endpoints
# A port that carries a generated clock is a clock source, not an endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]]} { lappend clock_ports $name }
  }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set listing 0
foreach line [split $report "\n"] {
  if {[regexp {unconstrained endpoints} $line]} { set listing 1; continue }
  if {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint ni $clock_ports} { fault "unconstrained endpoint $endpoint" }
    continue
  }
  set listing 0
}
}

# Macros
if {"macros" in $checks} {
set macros {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { fault "macro $name is off the manufacturing grid" }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 10} { fault "[llength $macros] macros, expected 10" }
}

# Supplies
if {"supplies" in $checks} {
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      fault "supply pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is not on its supply"
    }
  }
}
}
if {"grid" in $checks} {
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { fault "$net: $message" }
  }
}

if {[llength $faults]} {
  puts "flow check: [llength $faults] faults"
  exit 1
}
puts "flow check: passed"
