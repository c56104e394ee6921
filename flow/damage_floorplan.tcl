# A deliberately damaged copy of a placed database, on which the floorplan
# check must fail: tile_data[0] moves to the south edge, the first soft
# blockage goes, and the die grows by 2 um to the east.

read_db $::env(DAMAGE_FROM)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm {tile_data[0]}] getBPins] 0]
set box [$pin getBBox]
set left [$box xMin]
set right [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {tile_data[0]}]]
odb::dbBox_create $pin $layer $left 0 $right $height
$pin setPlacementStatus PLACED

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    break
  }
}
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * [$block getDbUnitsPerMicron]}] [$die yMax]]
write_db $::env(DAMAGE_TO)
