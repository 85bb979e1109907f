# Abstract and netlists of the routed block

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Instance and net names as the parasitics have them
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# Netlists
# Cells with supply and well pins only (taps, fill and decap) have no
# timing view, so only the netlist with supply connections keeps them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND} || [$pin getName] in {VPB VNB}} continue
    $pin getName
  }]
  if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)
utl::info FLW 952 "[llength $physical] masters with supply pins only left out of the netlist"

# Abstract
# Layers up to met4 are blocked over the whole die. On met5 only the supply
# straps are blocked, from the ends of their pins on the west and east edges,
# so that the chip's router sees where its own met5 may run.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

set file [open $::env(LEF)]
set lines [split [read $file] \n]
close $file

# Strap ends, as the abstract writes the supply pins
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set west 0.0
set east $die_width
set pin ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*(END\s+\S+|OBS)\s*$} $line]} { set pin "" }
  if {$pin in {VDD VSS} && [regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> x0 x1]} {
    if {$x0 == 0} { set west [expr {max($west, $x1)}] }
    if {$x1 == $die_width} { set east [expr {min($east, $x0)}] }
  }
}

set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
        x0 y0 x1 y1
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($west, $x0)}] $y0 [expr {min($east, $x1)}] $y1]
    }
  }
}

# met5 blockage replaced by the straps
set layer ""
set in_obstruction 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend kept $line
    if {$layer eq "met5"} { lappend kept {*}$straps }
    continue
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  if {$in_obstruction && $layer eq "met5" && [regexp {^\s*RECT\s} $line]} continue
  lappend kept $line
}
set file [open $::env(LEF) w]
puts -nonewline $file [join $kept \n]
close $file
utl::info FLW 951 "[llength $straps] met5 straps blocked in the abstract, from $west to $east um"
