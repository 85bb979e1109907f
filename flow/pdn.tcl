# Power grid: met1 rails, met4 straps in the cell areas, met5 across the block

global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Clock corridor
# A met4 obstruction over the column of the clock entries keeps straps out
# of it while the grid is built; pdn_pins.tcl removes it again, so that the
# clock trunks find free met4 tracks from the north edge to the south edge.
set core [$block getCoreArea]
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $::env(HISTORY_SRAM_REGEX) [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    if {[$box yMin] > [$core yCenter]} { lappend north [list [$box xMin] [$box xMax]] }
  }
}
set north [lsort -integer -index 0 $north]
set corridor_x [expr {([lindex $north 1 1] + [lindex $north 2 0]) / 2}]
set half_width [expr {round($::env(CLOCK_CORRIDOR) / 2.0 * $dbu)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer met4] \
  [expr {$corridor_x - $half_width}] [$core yMin] [expr {$corridor_x + $half_width}] [$core yMax]

# Cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 41.4 -offset 20.7 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 supply stripes join the met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
