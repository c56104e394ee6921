# A deliberately damaged copy of a placed or routed database, on which the
# floorplan check must fail: tile_data[0] moves to the south edge, the first
# soft blockage goes, the die grows by 2 um to the east, and a new net gets a
# wire on M8.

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
set net [odb::dbNet_create $block damaged_m8_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [$die xMin] [$die yMin]
$encoder addPoint [expr {[$die xMin] + 2 * [$block getDbUnitsPerMicron]}] [$die yMin]
$encoder end

write_db $::env(DAMAGE_TO)
