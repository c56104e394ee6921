#!/bin/sh
# M7 track usage: reserved tracks carry no shape, use of the others in percent
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" CHECK_OUT="$2" openroad -exit -no_init -no_splash "$0"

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

proc microns {value} {
  return [format "%.3f" [expr {double($value) / $::microns}]]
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
if {[$m7 getDirection] ne "VERTICAL"} {
  fail "M7 is not vertical"
}
set die [$block getDieArea]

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
set first [expr {[lindex $tracks 0] - [$die xMin]}]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]

# Net shapes on M7
# Vias count by their M7 enclosure only, the cut and the other layer are
# not on M7.
set shapes {}
set wired 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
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
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m7} {
      fail "master $name has an M7 obstruction, which this check does not place"
    }
  }
}

# Shapes against tracks
# The top's wire on a reserved track is taken at minimum width, so a shape
# is on that track where it comes closer to that wire than the M7 spacing.
# A shape counts as using a free track where it overlaps the track's
# minimum-width wire.
set reach [expr {$half_width + $spacing}]
set offenders {}
foreach shape $shapes {
  lassign $shape owner x_min y_min x_max y_max
  set low [expr {[lsearch -integer -sorted -bisect $tracks [expr {$x_min - $reach}]] + 1}]
  set high [lsearch -integer -sorted -bisect $tracks [expr {$x_max + $reach - 1}]]
  for {set index $low} {$index <= $high} {incr index} {
    set track [lindex $tracks $index]
    if {$index % 3 == 0} {
      lappend offenders [format "%s at (%s %s) to (%s %s) on reserved track %d (x %s)" $owner \
        [microns [expr {$x_min - [$die xMin]}]] [microns [expr {$y_min - [$die yMin]}]] \
        [microns [expr {$x_max - [$die xMin]}]] [microns [expr {$y_max - [$die yMin]}]] \
        $index [microns [expr {$track - [$die xMin]}]]]
    } elseif {$x_max > $track - $half_width && $x_min < $track + $half_width} {
      lappend used($index) [list [expr {max($y_min, [$die yMin])}] [expr {min($y_max, [$die yMax])}]]
    }
  }
}

# Reservation blockages
# Every reserved track must carry a routing blockage over the full height,
# so that no later routing step can put a wire there.
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blockages [list [$box xMin] [$box xMax]]
  }
}
set reserved {}
set unblocked {}
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set track [lindex $tracks $index]
  lappend reserved $track
  set covered 0
  foreach span $blockages {
    if {[lindex $span 0] <= $track - $half_width && [lindex $span 1] >= $track + $half_width} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend unblocked $index
  }
}

# Use of the free tracks
set free [expr {[llength $tracks] - [llength $reserved]}]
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
set used_percent [format "%.2f" [expr {100.0 * $used_length / $free_length}]]

# Report
set last [expr {[llength $tracks] - 1}]
set title "M7 track usage of [$block getName]"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "The M7 track grid of the die ([microns [$die dx]] x [microns [$die dy]] um) has\
  [llength $tracks] vertical tracks at x = [microns $first] + [microns $pitch] i um (i = 0 to $last),\
  measured from the die's lower-left corner. The reserved tracks are i = 0, 3, 6 and so on, at\
  x = [microns $first] + [microns [expr {3 * $pitch}]] k um. A block shape counts as on a reserved\
  track where it comes closer than [microns $spacing] um to a [microns [$m7 getWidth]] um wire\
  centred on the track." ""
set rule "[string repeat = 43] [string repeat = 40]"
lappend lines $rule
lappend lines [format "%-43s %s" Item Value]
lappend lines $rule
lappend lines [format "%-43s %d" "M7 tracks" [llength $tracks]]
lappend lines [format "%-43s %d" "Reserved tracks" [llength $reserved]]
lappend lines [format "%-43s %d" "Reserved tracks with a full-height blockage" \
  [expr {[llength $reserved] - [llength $unblocked]}]]
lappend lines [format "%-43s %d" "Block shapes on reserved tracks" [llength $offenders]]
lappend lines [format "%-43s %d" "Block shapes on M7" [llength $shapes]]
lappend lines [format "%-43s %d" "Free tracks" $free]
lappend lines [format "%-43s %d" "Free tracks with block shapes" [array size used]]
lappend lines [format "%-43s %s um of %s um (%s%%)" "Free track length used" \
  [microns $used_length] [microns $free_length] $used_percent]
lappend lines $rule ""
if {[llength $offenders] > 0} {
  foreach line [lrange $offenders 0 19] {
    lappend lines "* $line"
  }
  lappend lines ""
}
set positions [list "Reserved track positions (x, um)" [string repeat - 32] "" "::" ""]
for {set start 0} {$start < [llength $reserved]} {incr start 10} {
  set row {}
  foreach track [lrange $reserved $start [expr {$start + 9}]] {
    lappend row [format "%8s" [microns [expr {$track - [$die xMin]}]]]
  }
  lappend positions "  [join $row { }]"
}

set out_file [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : ""}]
if {$out_file eq ""} {
  puts [join $lines "\n"]
} else {
  if {[catch {open $out_file w} channel]} {
    fail "cannot write $out_file: $channel"
  }
  set state [expr {$wired > 0 ? "" : ", which is placed but not routed"}]
  puts $channel ".. Generated by make views (scripts/check_m7.tcl) from [file tail $db_file]$state; do not edit.\n"
  puts $channel [join [concat $lines $positions] "\n"]
  close $channel
}

if {[llength $offenders] > 0} {
  fail "[llength $offenders] shapes on reserved M7 tracks"
}
if {[llength $unblocked] > 0} {
  fail "[llength $unblocked] reserved tracks without a full-height blockage, first at track [lindex $unblocked 0]"
}
puts "PASS check_m7"
