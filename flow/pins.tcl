# Signal pins at the positions of release 1.0

set block [ord::get_db_block]

# Pin table
set rows [dict create]
set table [open $::env(PIN_TABLE)]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] name direction layer x0 y0 x1 y1
  if {$name eq "pin"} continue
  dict set rows $name [list $layer $x0 $y0 $x1 $y1]
}
close $table

# Ports against the table
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $rows [$bterm getName]]} { lappend unlisted [$bterm getName] }
}
if {[llength $unlisted]} {
  utl::error FLW 932 "[llength $unlisted] ports not in $::env(PIN_TABLE): [lrange $unlisted 0 9]"
}
set absent {}
foreach name [dict keys $rows] {
  if {[$block findBTerm $name] eq "NULL"} { lappend absent $name }
}
if {[llength $absent]} {
  utl::error FLW 933 "[llength $absent] pins of $::env(PIN_TABLE) are no ports of the design: [lrange $absent 0 9]"
}

# Placement
# place_pin centres a pin on the database grid, so the met2 pins of 0.485 um
# (the least length for met2's area) came out 2 nm outside the die. Each
# box is therefore set to the table's rect once the pin is placed.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name row} $rows {
  lassign $row layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [format %.4f [expr {($x0 + $x1) / 2.0}]] [format %.4f [expr {($y0 + $y1) / 2.0}]]] \
    -pin_size [list [format %.4f [expr {$x1 - $x0}]] [format %.4f [expr {$y1 - $y0}]]]
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set tech_layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $tech_layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}
