# Pin placement by interface, sourced once the tracks exist

# Ports of a group in bus order, found by name.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly over the span (um) of one edge, each on a track of
# the edge's layer: M5 on north and south, M4 on west and east.
proc place_on_edge {edge from to patterns} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set names [ports_matching $patterns]
  if {![llength $names]} {
    utl::error FLW 901 "no port matches $patterns"
  }
  if {$edge in {north south}} {
    set layer [$tech findLayer M5]
  } else {
    set layer [$tech findLayer M4]
  }
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth [expr {4 * $width}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    # nearest track
    set target [expr {round($position * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
      if {$track > $target} break
    }
    set along [expr {double($best) / $dbu}]
    switch $edge {
      north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
    # FIRM keeps the pin where it is when the flow's own pin placer runs
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
    set position [expr {$position + $step}]
  }
  utl::info FLW 902 "[llength $names] pins on the $edge edge from $from to $to um"
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $dbu}]
set half [expr {$die_width / 2.0}]

# north: tile data on the west half, CDF load and save on the east half
place_on_edge north [expr {0.10 * $die_width}] [expr {0.45 * $die_width}] {tile_*}
place_on_edge north [expr {0.55 * $die_width}] [expr {0.90 * $die_width}] {cdf_in_* cdf_out_*}

# west: commands at the middle
place_on_edge west [expr {0.35 * $die_height}] [expr {0.65 * $die_height}] {cmd_*}

# east: coefficients beside reconstruction in the south-east
place_on_edge east [expr {0.08 * $die_height}] [expr {0.70 * $die_height}] {coef_*}

# south: ring on the west half, clock and reset at the middle, scan east of them
place_on_edge south [expr {0.10 * $die_width}] [expr {0.45 * $die_width}] {ring_*}
place_on_edge south [expr {$half - 2.0}] [expr {$half + 2.0}] {clk rst_n}
place_on_edge south [expr {$half + 3.0}] [expr {0.555 * $die_width}] {scan_*}
