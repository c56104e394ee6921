# M6 to M8 via stacks on M7 landings, between the reserved M7 tracks
#
# Each stack is a V6 and a V7 cut on one free M7 track (track index 1 modulo
# 3), where an M6 strap and an M8 strap of the same net overlap. Only one of
# the two free tracks between reserved ones is used, because cuts on both would
# break the via spacing. A stack goes on every third reserved period (0.576
# um). At every tenth period the single cuts held about 4.6 mV of the drop.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set tracks [[$block findTrackGrid $m7] getGridX]
set every 3

# The landing is longer than the vias' own M7 so that it meets the minimum area.
set half_width [expr {[$m7 getWidth] / 2}]
set half_length [expr {[$m7 getWidth] * 5 / 4}]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach upper [strap_boxes $net $m8] {
    lassign $upper ux0 uy0 ux1 uy1
    set landed 0
    foreach lower [strap_boxes $net $m6] {
      lassign $lower lx0 ly0 lx1 ly1
      set y0 [expr {max($uy0, $ly0)}]
      set y1 [expr {min($uy1, $ly1)}]
      if {$y1 - $y0 < [$m6 getWidth]} continue
      set x0 [expr {max($ux0, $lx0) + [$m7 getPitchX]}]
      set x1 [expr {min($ux1, $lx1) - [$m7 getPitchX]}]
      set y [expr {($y0 + $y1) / 2}]
      for {set index 1} {$index < [llength $tracks]} {incr index [expr {3 * $every}]} {
        set x [lindex $tracks $index]
        if {$x < $x0 || $x > $x1} continue
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y - $half_length}] \
          [expr {$x + $half_width}] [expr {$y + $half_length}] STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        incr stacks
        incr landed
      }
    }
    if {!$landed} {
      utl::error FLW 930 "$net_name M8 strap at y [expr {($uy0 + $uy1) / 2}] has no M6 strap of its net below"
    }
  }
  utl::info FLW 931 "$net_name: $stacks M6 to M8 stacks"
}
