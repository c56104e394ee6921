#!/bin/sh
# Threshold-voltage mix of the standard cells in a placed or routed database
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL check_vt: $reason"
  exit 1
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

# Count by flavor suffix
# Fill, tap and decap cells are left out, as in the cell count, because the
# flow picks their flavor freely and they would dilute the SLVT share.
array set count {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
      || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    incr count($flavor)
  } else {
    lappend unknown [$master getName]
  }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]

puts [format "LVT %d  RVT %d  SLVT %d  of %d standard cells" \
  $count(L) $count(R) $count(SL) $cells]
if {[llength $unknown] > 0} {
  fail "no flavor suffix on [lsort -unique $unknown]"
}
if {$cells == 0} {
  fail "no standard cells"
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "SLVT share %.1f%%" $share]
if {$share > 28.0} {
  fail [format "SLVT share %.1f%% is above 28%%" $share]
}
puts "PASS check_vt"
