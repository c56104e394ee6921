#!/bin/sh
# Standard-cell and macro count of a placed or routed database
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL check_cells: $reason"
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

# Sort instances by master class
set cells 0
set physical 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match BLOCK* $type]} {
    lappend macros [$inst getName] [$master getName]
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
            || [string match DECAP* [$master getName]]} {
    incr physical
  } elseif {[string match CORE* $type]} {
    incr cells
  } else {
    fail "instance [$inst getName] has master class $type"
  }
}

puts "standard cells $cells (fill, tap and decap left out: $physical)"
puts "macros [expr {[llength $macros] / 2}]"
foreach {name master} $macros {
  incr per_master($master)
}
foreach master [lsort [array names per_master]] {
  puts [format "  %-20s %d" $master $per_master($master)]
}

# Limits
set listed {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}
set errors {}
if {$unplaced > 0} {
  lappend errors "$unplaced instances are not placed"
}
if {$cells == 0} {
  lappend errors "no standard cells"
}
set count [expr {[llength $macros] / 2}]
if {$count < 10 || $count > 14} {
  lappend errors "$count macros, outside 10 to 14"
}
foreach {name master} $macros {
  if {$master eq "fakeram_256x128"} {
    lappend errors "$name is the withdrawn fakeram_256x128"
  } elseif {$master ni $listed} {
    lappend errors "$name is $master, not a listed shape"
  }
}

if {[llength $errors] > 0} {
  fail [join $errors "; "]
}
puts "PASS check_cells"
