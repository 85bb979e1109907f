# Clock corridor opened again, supply pins at the met5 strap ends

global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "met4"} { odb::dbObstruction_destroy $obstruction }
}

# Only the west and east ends of the met5 straps become pins, where the
# chip's grid joins the block.
set die [$block getDieArea]
set pin_length [expr {round(4 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
      foreach x0 [list [$box xMin] [expr {[$box xMax] - $pin_length}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] $x0 [$box yMin] [expr {$x0 + $pin_length}] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  $bterm setSpecial
  utl::info FLW 941 "$name: $count pins at the strap ends"
}
