# Reserved M7 tracks for the media fabric
#
# M7 tracks 0, 3, 6 and so on, counted from the first track of the M7 grid at
# the west edge, carry a routing blockage over the full height of the die.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

if {[$m7 getDirection] ne "VERTICAL"} {
  utl::error FLW 920 "M7 is not vertical in the technology LEF"
}
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
if {$pitch != [$m7 getPitchX]} {
  utl::error FLW 921 "M7 track grid pitch $pitch differs from the LEF pitch [$m7 getPitchX]"
}

set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set track [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$track - $half_width}] [$die yMin] \
    [expr {$track + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 922 [format "M7 pitch %.3f um, %d of %d tracks reserved, %.3f um apart" \
  [expr {double($pitch) / $dbu}] $reserved [llength $tracks] [expr {3.0 * $pitch / $dbu}]]
