#!/bin/sh
# Memory list of a placed or routed database as a reStructuredText table
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" CHECK_OUT="$2" openroad -exit -no_init -no_splash "$0"

# OpenROAD sends Tcl's stderr to stdout as well, so a clean list needs the
# output file argument rather than a redirect.
proc fail {reason} {
  puts "FAIL memory_list: $reason"
  exit 1
}

proc table_row {width columns} {
  lassign $columns instance master shape bits power
  return [format "%-*s %-20s %-14s %7s %8s" $width $instance $master $shape $bits $power]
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

# One row per macro
# Bits come from the master's name (words x width), as every fakeram and
# fakeregfile view is named. The IR figure is 1.5 mW from 16 kbits up.
set rows {}
set total_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BLOCK* [$master getType]]} {
    continue
  }
  if {![regexp {_([0-9]+)x([0-9]+)$} [$master getName] -> words width]} {
    fail "cannot read words and width from master [$master getName]"
  }
  set bits [expr {$words * $width}]
  set power [expr {$bits >= 16384 ? 1.5 : 0.8}]
  set total_power [expr {$total_power + $power}]
  set shape [format "%.2f x %.2f" \
    [expr {double([$master getWidth]) / $microns}] \
    [expr {double([$master getHeight]) / $microns}]]
  lappend rows [list [string map {\\ ""} [$inst getName]] [$master getName] $shape $bits [format "%.1f" $power]]
}
if {[llength $rows] == 0} {
  fail "no macros in $db_file"
}

# Table
set width 24
foreach row $rows {
  set width [expr {max($width, [string length [lindex $row 0]])}]
}
set rule [table_row $width [list [string repeat = $width] [string repeat = 20] \
  [string repeat = 14] [string repeat = 7] [string repeat = 8]]]
set lines [list $rule [table_row $width {Instance Master "Shape (um)" Bits "IR (mW)"}] $rule]
foreach row [lsort -index 0 $rows] {
  lappend lines [table_row $width $row]
}
lappend lines [table_row $width [list "Total, [llength $rows] macros" "" "" "" \
  [format "%.1f" $total_power]]]
lappend lines $rule

set out_file [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : ""}]
if {$out_file eq ""} {
  puts [join $lines "\n"]
} else {
  if {[catch {open $out_file w} channel]} {
    fail "cannot write $out_file: $channel"
  }
  puts $channel ".. Written by scripts/memory_list.tcl from $db_file\n"
  puts $channel [join $lines "\n"]
  close $channel
}
puts "PASS memory_list"
