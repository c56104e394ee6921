#!/bin/sh
# Distance from every functional cell to the nearest free spare of each kind
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="${1:-}" CHECK_BOUND="${2:-}" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL spare_distance: $reason"
  exit 1
}

set kinds {nand2 nor2 and2 or2 ao21 oa21 xor2 inv inv4 buf buf6 sdfh sdfl}

set bound $::env(CHECK_BOUND)
if {![string is double -strict $bound] || $bound <= 0} {
  fail "bound '$bound' is not a distance in um"
}
set db_file $::env(CHECK_DB)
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
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares and functional cells
# A spare is free when its output has no net and every input is on the net
# that its group's tie cell drives. Functional cells are the plain CORE
# cells, so fill, decap, tap and tie cells and the macros are left out by
# their LEF class.
set cells {}
set spare_insts {}
set tie_nets {}
foreach kind $kinds {
  set spares($kind) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
    if {$kind eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tie_nets $group [$iterm getNet]
        }
      }
    } elseif {$kind in $kinds} {
      lappend spare_insts [list $inst $group $kind]
    }
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TIE|DECAP|FILL|TAP)} [$master getName]]} continue
  lappend cells {*}[center $inst] $name
}
foreach entry $spare_insts {
  lassign $entry inst group kind
  set tie [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : "NULL"}]
  set free [expr {$tie ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && $net ne $tie} {
      set free 0
    }
  }
  if {$free} {
    lappend spares($kind) [list {*}[center $inst] [$inst getName]]
  }
}
set cell_count [expr {[llength $cells] / 3}]
if {!$cell_count} {
  fail "no functional cells in $db_file"
}

# Candidate spares per bucket
# The core is cut into square buckets. For each bucket, the spare with the
# smallest distance to the bucket's farthest corner bounds the answer for any
# point inside, so only spares whose distance to the bucket's box is within
# that bound are kept as candidates.
set core [$block getCoreArea]
set size [expr {5 * $dbu}]
set x0 [$core xMin]
set y0 [$core yMin]

proc bucket_candidates {spares left bottom right top} {
  set limit ""
  foreach spare $spares {
    lassign $spare x y
    set far [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
    if {$limit eq "" || $far < $limit} {
      set limit $far
    }
  }
  set kept {}
  foreach spare $spares {
    lassign $spare x y
    set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$dx + $dy <= $limit} {
      lappend kept {*}$spare
    }
  }
  return $kept
}

set failed 0
set free_total 0
foreach kind $kinds {
  set count [llength $spares($kind)]
  incr free_total $count
  if {!$count} {
    puts "FAIL $kind: no free spare"
    incr failed
    continue
  }
  array unset candidates
  set bound_dbu [expr {$bound * $dbu}]
  set beyond 0
  set worst -1
  set worst_cell ""
  set worst_spare ""
  foreach {x y name} $cells {
    set column [expr {($x - $x0) / $size}]
    set row [expr {($y - $y0) / $size}]
    if {![info exists candidates($column,$row)]} {
      set left [expr {$x0 + $column * $size}]
      set bottom [expr {$y0 + $row * $size}]
      set candidates($column,$row) [bucket_candidates $spares($kind) $left $bottom [expr {$left + $size}] [expr {$bottom + $size}]]
    }
    set best -1
    foreach {spare_x spare_y spare_name} $candidates($column,$row) {
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set best_spare $spare_name
      }
    }
    if {$best > $bound_dbu} {
      incr beyond
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
      set worst_at [list $x $y]
      set worst_spare $best_spare
    }
  }
  set worst_um [expr {double($worst) / $dbu}]
  set at [format "(%.1f, %.1f)" {*}[lmap value $worst_at {expr {double($value) / $dbu}}]]
  set line [format "%-5s worst %6.2f um from %s %s to %s, %d free spares, %d cells beyond the bound" \
    $kind $worst_um $worst_cell $at $worst_spare $count $beyond]
  if {$worst_um <= $bound} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failed
  }
}

puts [format "spare_distance: %s (%d failed) on %s, %d functional cells, %d free spares, bound %s um" \
  [expr {$failed ? "FAIL" : "PASS"}] $failed $db_file $cell_count $free_total $bound]
exit [expr {$failed ? 1 : 0}]
