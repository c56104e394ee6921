# Macro placement and keep-outs, from the data flow
#
# Every macro has its pins on its west edge on M4, so each pair faces a shared
# pin channel with its west macro mirrored (MY) and its east one upright (R0).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# On the site and row grid, so that rows are cut cleanly.
set site_width 0.054
set row_height 0.270
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# A channel's rows lie 1 um inside each macro's halo. At 8 um they are wider
# than the 2.7 um pitch of the M5 mesh, so every channel holds a VDD and a VSS
# strap that its rails reach. At 6 um the store's first channel held no VDD
# strap, and 164 row ends there floated (PSM-0069).
set channel [snap 8.0 $site_width]

# Instances of one master, in name order, so that a pair holds neighbours.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places a facing pair with its west edge at x and its south edge at y, puts a
# soft blockage over the shared channel and returns the pair's east edge.
proc place_pair {west east x y channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [macro_size $west] width height
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0

  # place_macro puts the pins on their tracks, so the blockage follows the
  # macros as placed
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  create_blockage -soft -region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$east_box yMax]) / $dbu}]]
  return [expr {double([$east_box xMax]) / $dbu}]
}

set store [macros_of fakeram_256x64]
set working [macros_of fakeregfile_64x64]
set level_maps [macros_of fakeram7_128x64]
set deferred [macros_of fakeram7_256x32]
foreach {group count} [list store 8 working 2 level_maps 2 deferred 2] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 910 "expected $count macros in $group, found [llength [set $group]]"
  }
}

# CDF store: one row of four pairs under a band for the port buffers
set band 10.0
lassign [macro_size [lindex $store 0]] store_width store_height
set store_row [expr {8 * $store_width + 4 * $channel}]
set x [snap [expr {$core_middle - $store_row / 2.0}] $site_width]
set store_bottom [snap [expr {$core_top - $band - $store_height}] $row_height]
foreach {west east} $store {
  set x [place_pair $west $east $x $store_bottom $channel]
}

# Working CDFs: facing each other under the middle of the store, with room
# for the bank mux between them and the store.
lassign [macro_size [lindex $working 0]] working_width working_height
set working_gap 14.0
set x [snap [expr {$core_middle - ($working_width + $channel / 2.0)}] $site_width]
set y [snap [expr {$store_bottom - $working_gap - $working_height}] $row_height]
place_pair {*}$working $x $y $channel

# Level maps and deferred bits: facing pairs on the south edge in the
# south-east, leaving reconstruction a strip by the east edge.
set recon_strip 20.0
lassign [macro_size [lindex $level_maps 0]] map_width map_height
lassign [macro_size [lindex $deferred 0]] deferred_width deferred_height
set south_row [expr {2 * $map_width + 2 * $deferred_width + 2 * $channel}]
set x [snap [expr {$core_right - $recon_strip - $south_row}] $site_width]
set x [place_pair {*}$level_maps $x $core_bottom $channel]
place_pair {*}$deferred $x $core_bottom $channel

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Ring domain hold cells: about 2,000 delay cells of some 0.1 um2 each go
# next to the ring pins after the clock tree, so global placement keeps a
# strip along the south edge free for them.
set ring_room [list [expr {$core_left + 10.0}] $core_bottom [expr {$core_left + 50.0}] [expr {$core_bottom + 6.0}]]
create_blockage -soft -region $ring_room

utl::info FLW 911 [format "store row %.2f um wide at y %.2f, channel %.3f um" $store_row $store_bottom $channel]
