#!/usr/bin/env tclsh
# Long-life grade: run-time copies of the kit's views, tightened
#   tclsh flow/grade/long_life.tcl OUT_DIR

set out [file normalize [lindex $argv 0]]
if {$out eq ""} { puts stderr "usage: long_life.tcl OUT_DIR"; exit 1 }
file mkdir $out

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_libs [list \
  $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set sram_lef $kit/sky130_sram_macros/lef/$sram.lef

set data_limit 0.75
set clock_limit 0.40

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.part $path
}

proc tighter {line limit} {
  if {![regexp {^(\s*max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} { return $line }
  if {$value <= $limit} { return $line }
  return "$head[format %.4f $limit]$tail"
}

# Standard cells
# Pins of clock buffers and inverters, clock inputs and clock-gate pins take
# the clock limit; every other limit above the data limit comes down to it.
foreach path $cell_libs {
  set lines [split [read_text $path] "\n"]
  set depth 0
  set cell ""
  set pin_start -1
  set pin_depth -1
  set changed 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { set cell $name }
    if {$pin_start < 0 && [regexp {^\s*pin\s*\(} $line]} {
      set pin_start $index
      set pin_depth $depth
    }
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value] && $value > $data_limit} {
      lset lines $index [regsub {[0-9.]+} $line [format %.4f $data_limit]]
      incr changed
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin_start >= 0 && $depth == $pin_depth} {
      set block [join [lrange $lines $pin_start $index] "\n"]
      set limit $data_limit
      if {[regexp {clock\s*:\s*"?true|clock_gate_clock_pin|clock_gate_out_pin} $block] ||
          [regexp {__clk(buf|inv|dlybuf)} $cell]} {
        set limit $clock_limit
      }
      for {set at $pin_start} {$at <= $index} {incr at} {
        set before [lindex $lines $at]
        set after [tighter $before $limit]
        if {$after ne $before} { lset lines $at $after; incr changed }
      }
      set pin_start -1
    }
  }
  set target $out/[file rootname [file tail $path]]_long_life.lib
  write_text $target [join $lines "\n"]
  puts "grade: [file tail $target], $changed limits tightened"
}

# SRAM timing view
# The kit puts a 0.04 ns slew limit on the address and mask buses, which no
# driving cell meets. Those lines go, and the SDC's limits hold the pins.
set lines [split [read_text $sram_lib] "\n"]
set bus ""
set dropped {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*(bus|pin)\s*\(\s*([A-Za-z0-9_]+)} $line -> kind name]} { set bus $name }
  if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    lappend dropped $bus
    continue
  }
  lappend kept $line
}
write_text $out/${sram}_TT_1p8V_25C_long_life.lib [join $kept "\n"]
write_text $out/${sram}_slew_pins.txt "[join [lsort -unique $dropped] "\n"]\n"
puts "grade: SRAM Liberty, slew limit dropped on [join [lsort -unique $dropped] {, }]"

# SRAM abstract
# The LEF carries no antenna figures, so each input pin gets a gate area
# and the router's antenna repair sees the nets into the macro.
set lines [split [read_text $sram_lef] "\n"]
set result {}
set in_input 0
set count 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+} $line]} { set in_input 0 }
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    set in_input 1
    lappend result $line
    lappend result "      ANTENNAGATEAREA 0.06 ;"
    incr count
    continue
  }
  lappend result $line
}
write_text $out/${sram}_long_life.lef [join $result "\n"]
puts "grade: SRAM LEF, antenna gate area on $count input pins"
