# Spare cells on free sites of the placed block
#
# Groups stand on a 20 um lattice, at the centroid of the logic in each
# lattice square that holds placed cells, on the free sites nearest to it. Sites under a blockage are not free, so no spare lands in
# a store channel or in the ring domain's strip for hold cells. The cells are
# FIRM, so that no later legalization moves them, and the plan is written to
# spares_plan.txt for the checks after each stage.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  inv4  INVx4_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  buf6  BUFx6f_ASAP7_75t_L
  sdfh  SDFHx1_ASAP7_75t_L
  sdfl  SDFLx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
dict for {kind name} $kinds {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 990 "no master $name for spare kind $kind"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 991 "the block already holds spare cell [$inst getName]"
  }
}

# free sites
# Each row keeps a sorted list of its taken spans in DBU. Cells, macros and
# blockages of either kind take sites.
set ::rows {}
array set ::rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set entry [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  lappend ::rows $entry
  lappend ::rows_at([$box yMin]) $entry
}
array set ::taken {}
proc take {x0 y0 x1 y1 candidates} {
  foreach entry $candidates {
    lassign $entry row row_y0 row_y1 row_x0 row_x1
    if {$y0 >= $row_y1 || $y1 <= $row_y0 || $x0 >= $row_x1 || $x1 <= $row_x0} continue
    lappend ::taken($row) [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![info exists ::rows_at([$box yMin])]} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $::rows
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $::rows_at([$box yMin])
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $::rows
}
foreach entry $::rows {
  set row [lindex $entry 0]
  if {[info exists ::taken($row)]} {
    set ::taken($row) [lsort -integer -index 0 $::taken($row)]
  } else {
    set ::taken($row) {}
  }
}

# The free span of a row nearest to x that fits width, as {x distance}, or
# an empty list.
proc nearest_gap {entry x width} {
  lassign $entry row row_y0 row_y1 row_x0 row_x1 site
  set best {}
  set start $row_x0
  foreach span [concat $::taken($row) [list [list $row_x1 $row_x1]]] {
    lassign $span span_x0 span_x1
    set gap_x0 [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
    set gap_x1 [expr {$span_x0 - $width}]
    if {$gap_x1 >= $gap_x0} {
      set want [expr {$x - $width / 2}]
      set want [expr {$row_x0 + (($want - $row_x0) / $site) * $site}]
      set at [expr {min(max($want, $gap_x0), $row_x0 + (($gap_x1 - $row_x0) / $site) * $site)}]
      if {$at >= $gap_x0} {
        set distance [expr {abs($at + $width / 2 - $x)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $at $distance]
        }
      }
    }
    set start [expr {max($start, $span_x1)}]
  }
  return $best
}

# Rows are tried in order of their distance from y.
proc rows_near {y} {
  set keyed {}
  foreach entry $::rows {
    lassign $entry row row_y0 row_y1
    lappend keyed [list [expr {abs(($row_y0 + $row_y1) / 2 - $y)}] $entry]
  }
  return [lsort -integer -index 0 $keyed]
}

proc place_spare {inst x y near} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach keyed $near {
    lassign $keyed dy entry
    lassign $entry row
    if {$best ne {} && $dy >= [lindex $best 1]} break
    set gap [nearest_gap $entry $x $width]
    if {$gap eq {}} continue
    set cost [expr {[lindex $gap 1] + $dy}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $entry $cost [lindex $gap 0]]
    }
  }
  if {$best eq {}} {
    utl::error FLW 992 "no free site for [$inst getName]"
  }
  lassign $best entry cost at
  lassign $entry row row_y0
  $inst setOrient [$row getOrient]
  $inst setLocation $at $row_y0
  $inst setPlacementStatus FIRM
  lappend ::taken($row) [list $at [expr {$at + $width}]]
  set ::taken($row) [lsort -integer -index 0 $::taken($row)]
}

# group sites
# Only functional standard cells count: taps, tie cells and macros are left
# out.
set pitch [expr {20 * $dbu}]
set core [$block getCoreArea]
array set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAP* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
  lappend cells($key) [list $x $y]
}
set sites {}
foreach key [lsort -dictionary [array names cells]] {
  set sum_x 0
  set sum_y 0
  foreach point $cells($key) {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [split $key ,] column row
  lappend sites [list $row $column [expr {$sum_x / [llength $cells($key)]}] [expr {$sum_y / [llength $cells($key)]}]]
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]

# groups
# Every input, the flops' clock included, is tied low, and the outputs are
# left open. Spare flops stay free of dont_touch, which would stop the tree
# builder.
set plan [open $::env(WORK_HOME)/spares_plan.txt w]
set group 0
set untouchable {}
set tie_nets {}
foreach site $sites {
  lassign $site row column x y
  set prefix [format spare_g%02d $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set near [rows_near $y]
  place_spare $tie $x $y $near
  lappend untouchable $tie
  set members [list $tie]
  dict for {kind name} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    place_spare $inst $x $y $near
    if {![string match SDF* $name]} {
      lappend untouchable $inst
    }
    lappend members $inst
  }
  lappend tie_nets $tie_net
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    puts $plan "[$inst getName] [[$inst getMaster] getName] $inst_x $inst_y [$inst getOrient]"
  }
  incr group
}
close $plan

# global_connect skips dont_touch cells, so the supplies come first
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 993 "$group spare groups of [expr {[dict size $kinds] + 1}] cells placed"
