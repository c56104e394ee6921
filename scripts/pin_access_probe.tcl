#!/bin/sh
# Pin access of named pins on a routed database, with every guide cleared as
# in the incremental routes of the ECO stages
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
database="$1"; shift; exec env PROBE_DB="$database" PROBE_PINS="$*" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL pin_access_probe: $reason"
  exit 1
}

set database $::env(PROBE_DB)
set pins [regexp -all -inline {\S+} $::env(PROBE_PINS)]
if {![file readable $database] || ![llength $pins]} {
  fail "usage: scripts/pin_access_probe.tcl DATABASE INSTANCE/PIN..."
}
read_db $database
set block [ord::get_db_block]
set_thread_count 4

foreach name $pins {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$split + 1}] end]] eq "NULL"} {
    fail "no pin $name"
  }
}

# guides off
set cleared 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "guides cleared on $cleared nets"

set_routing_layers -signal M2-M7
pin_access

# access points
set missing 0
foreach name $pins {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  set box [$iterm getBBox]
  set points [$iterm getPrefAccessPoints]
  puts "$name [[$inst getMaster] getName] [$inst getOrient] at [$inst getLocation], pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach point $points {
    lassign [$point getPoint] px py
    puts "  access point at $px $py in the cell's frame, on [[$point getLayer] getName]"
  }
  if {![llength $points]} {
    puts "  no access point"
    incr missing
  }
}
if {$missing} {
  fail "$missing pins without an access point"
}
puts "PASS pin_access_probe: [llength $pins] pins with an access point"
