# Pins by edge, as the port table places them

global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { utl::error FLW 931 "no port matches $pattern" }
  return $names
}

# Clock entries on the upper routing layers
# clk_core comes in from the north between the second and third history
# SRAMs, right above the root gates.
set gap_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $::env(HISTORY_SRAM_REGEX) [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getCoreArea] yCenter]} { lappend gap_x [list [$box xMin] [$box xMax]] }
  }
}
set gap_x [lsort -integer -index 0 $gap_x]
set entry_x [expr {([lindex $gap_x 1 1] + [lindex $gap_x 2 0]) / 2.0 / $dbu}]
# The two clock inputs have pins of twice the minimum width, as wide as
# the root clock rule's wires, which otherwise narrowed to the pin for 1.2
# to 1.5 um. clk_ain enters from the west beside the audio inputs.
place_pin -pin_name clk_core -layer met4 -location [list $entry_x $die_y1] -pin_size $::env(CLOCK_PIN_SIZE) \
  -force_to_die_boundary
place_pin -pin_name clk_cfg_out -layer met4 -location [list $entry_x 0] -force_to_die_boundary
place_pin -pin_name clk_ain -layer met3 -location [list 0 $::env(CLOCK_AIN_PIN_Y)] \
  -pin_size $::env(CLOCK_AIN_PIN_SIZE) -force_to_die_boundary

# West: audio in
set_io_pin_constraint -pin_names [concat [ports ain_*] rst_ain_n] -region left:*

# North: reference
# The history SRAMs cover the north edge east of the west column, and the
# pin placer gathered the reference pins over the gap that also carries the
# clock trunk, where global routing then overflowed. They stand over the
# west column, where the controller takes them.
set west_column [format %.2f [expr {[lindex $gap_x 0 0] / double($dbu) - 10}]]
set_io_pin_constraint -pin_names [concat [ports ref_*] rst_core_n] -region top:10-$west_column

# East: output frames
set_io_pin_constraint -pin_names [ports out_*] -region right:*

# South: test in the west part, configuration east of it
set_io_pin_constraint -pin_names [concat [ports scan_*] test_mode] -region bottom:20-200
set_io_pin_constraint -pin_names [concat [ports cfg_*] rst_cfg_n] \
  -region bottom:220-[format %.2f [expr {$die_x1 - 20}]]
