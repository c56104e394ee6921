#!/bin/sh
# M7 track usage: reserved tracks carry no shape, use of the others in percent
# Reserved phase: M7 grid tracks 0, 3, 6 and so on from the die's left edge (kit grid: x = 0.016 + 0.192 k um)
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL check_m7: $reason"
  exit 1
}

# A net shape on M7 is kept as {owner xMin yMin xMax yMax}
proc add_shape {owner x_min y_min x_max y_max} {
  lappend ::shapes [list $owner $x_min $y_min $x_max $y_max]
}

proc add_via {owner via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m7} {
      add_shape $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# Database
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$db_file eq "" || ![file readable $db_file]} {
  fail "cannot read database '$db_file'"
}
if {[catch {read_db $db_file} message]} {
  fail "read_db $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}
set microns [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
if {$m7 eq "NULL"} {
  fail "the technology has no M7"
}

# Track grid
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  fail "no M7 track grid in $db_file"
}
set tracks [lsort -integer [$grid getGridX]]
if {[llength $tracks] < 3} {
  fail "M7 track grid has [llength $tracks] tracks"
}
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set die [$block getDieArea]
puts [format "M7 track grid: %d tracks from x %.3f um at %.3f um pitch" \
  [llength $tracks] [expr {double([lindex $tracks 0] - [$die xMin]) / $microns}] \
  [expr {double($pitch) / $microns}]]

# Net shapes on M7
# Vias count by their M7 enclosure only, the cut and the other layer are
# not on M7.
set shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          add_via "via of [$net getName]" $via $x $y
        } elseif {[$shape getTechLayer] eq $m7} {
          add_shape "wire of [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        add_via "special via of [$net getName]" $via $x $y
      } elseif {[$box getTechLayer] eq $m7} {
        add_shape "special wire of [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        add_shape "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set rect [$fill getRect]
    add_shape "metal fill" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Instance pins on M7 would need the instance's transform, and no cell or
# macro of the kit has one, so such a master stops the check.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] eq $m7} {
          fail "master $name has a pin on M7, which this check does not place"
        }
      }
    }
  }
}

# Shapes against tracks
# A shape is on a track where it overlaps the track's minimum-width wire.
set half_width [expr {[$m7 getWidth] / 2}]
set offenders {}
foreach shape $shapes {
  lassign $shape owner x_min y_min x_max y_max
  set first [expr {[lsearch -integer -sorted -bisect $tracks [expr {$x_min - $half_width}]] + 1}]
  set last [lsearch -integer -sorted -bisect $tracks [expr {$x_max + $half_width - 1}]]
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % 3 == 0} {
      lappend offenders [format "%s at (%.3f %.3f) to (%.3f %.3f) on track %d" $owner \
        [expr {double($x_min) / $microns}] [expr {double($y_min) / $microns}] \
        [expr {double($x_max) / $microns}] [expr {double($y_max) / $microns}] $index]
    } else {
      lappend used($index) [list [expr {max($y_min, [$die yMin])}] [expr {min($y_max, [$die yMax])}]]
    }
  }
}

# Use of the free tracks
set free 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {$index % 3 != 0} {
    incr free
  }
}
set used_length 0
foreach index [array names used] {
  set end -1
  foreach span [lsort -integer -index 0 $used($index)] {
    lassign $span low high
    set low [expr {max($low, $end)}]
    if {$high > $low} {
      incr used_length [expr {$high - $low}]
      set end $high
    }
  }
}
set free_length [expr {double($free) * [$die dy]}]
puts [format "M7 shapes: %d, reserved tracks: %d, free tracks: %d" \
  [llength $shapes] [expr {[llength $tracks] - $free}] $free]
puts [format "free M7 tracks used: %.1f um of %.1f um (%.2f%%)" \
  [expr {double($used_length) / $microns}] [expr {$free_length / $microns}] \
  [expr {100.0 * $used_length / $free_length}]]

if {[llength $offenders] > 0} {
  foreach line [lrange $offenders 0 9] {
    puts "  $line"
  }
  fail "[llength $offenders] shapes on reserved M7 tracks"
}
puts "PASS check_m7"
