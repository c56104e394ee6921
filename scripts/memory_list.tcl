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

proc microns {value} {
  return [format "%.3f" [expr {double($value) / $::microns}]]
}

set withdrawn fakeram_256x128
set configuration [file join [file dirname [file dirname [file normalize [info script]]]] signoff cdec.toml]

# IR figures of the sign-off configuration
if {[catch {open $configuration} channel]} {
  fail "cannot read $configuration: $channel"
}
set figures {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $line -> name value]} {
    dict set figures $name $value
  }
}
close $channel
if {[dict size $figures] == 0} {
  fail "no macro_mw figures in $configuration"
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
set die [$block getDieArea]

# One row per macro
# Words and width come from the master's name (words x width), as every
# fakeram and fakeregfile view is named. The IR figure is 1.5 mW from
# 16 kbits up and 0.8 mW below, and must agree with the configuration.
set rows {}
set total_power 0.0
set total_bits 0
set withdrawn_instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BLOCK* [$master getType]]} {
    continue
  }
  set master_name [$master getName]
  if {$master_name eq $withdrawn} {
    lappend withdrawn_instances [$inst getName]
  }
  if {![regexp {_([0-9]+)x([0-9]+)$} $master_name -> words width]} {
    fail "cannot read words and width from master $master_name"
  }
  set bits [expr {$words * $width}]
  set power [expr {$bits >= 16384 ? 1.5 : 0.8}]
  if {$master_name ne $withdrawn && ![dict exists $figures $master_name]} {
    fail "$master_name has no macro_mw figure in $configuration"
  }
  if {$master_name ne $withdrawn && abs([dict get $figures $master_name] - $power) > 1e-9} {
    fail "$master_name: $configuration gives [dict get $figures $master_name] mW, the rule gives $power mW"
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set total_power [expr {$total_power + $power}]
  incr total_bits $bits
  set box [$inst getBBox]
  lappend rows [list [string map {\\ ""} [$inst getName]] $master_name \
    "[microns [$master getWidth]] x [microns [$master getHeight]]" $words $width $bits \
    "[microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$box yMin] - [$die yMin]}]]" \
    [$inst getOrient] [format "%.1f" $power]]
}
if {[llength $rows] == 0} {
  fail "no macros in $db_file"
}

# The withdrawn shape must be absent from the libraries as well as from the
# block, since the technology set-up deletes its views.
set withdrawn_masters 0
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster $withdrawn] ne "NULL"} {
    incr withdrawn_masters
  }
}

# Table
set headings {Instance Master "Size (um)" Words Width Bits "Lower left (um)" Orient "IR (mW)"}
set widths {}
foreach heading $headings {
  lappend widths [string length $heading]
}
set total_row [list "Total, [llength $rows] macros" "" "" "" "" $total_bits "" "" [format "%.1f" $total_power]]
foreach row [concat $rows [list $total_row]] {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
proc table_row {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-*s" $width $cell]
  }
  return [string trimright [join $text " "]]
}
set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}
set rule [join $rule " "]

set title "Memories of [$block getName]"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "Every SRAM macro of the block, with its place (the lower-left corner of\
  its outline, from the die's lower-left corner) and orientation. The IR\
  figure is the power each macro is given in the static IR-drop analysis:\
  1.5 mW for a macro of 16 kbits or more, 0.8 mW for a smaller one." ""
lappend lines $rule [table_row $widths $headings] $rule
foreach row [lsort -index 0 -dictionary $rows] {
  lappend lines [table_row $widths $row]
}
lappend lines [table_row $widths $total_row] $rule ""
if {[llength $withdrawn_instances] > 0} {
  lappend lines "The withdrawn shape $withdrawn is present: [join $withdrawn_instances {, }]."
} elseif {$withdrawn_masters > 0} {
  lappend lines "No instance of the withdrawn shape $withdrawn is present, but its view is\
    still in the database's libraries."
} else {
  lappend lines "No instance of the withdrawn shape $withdrawn is present, and its view is\
    not in the database's libraries."
}

set out_file [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : ""}]
if {$out_file eq ""} {
  puts [join $lines "\n"]
} else {
  if {[catch {open $out_file w} channel]} {
    fail "cannot write $out_file: $channel"
  }
  puts $channel ".. Generated by make views (scripts/memory_list.tcl) from [file tail $db_file]; do not edit.\n"
  puts $channel [join $lines "\n"]
  close $channel
}

if {[llength $withdrawn_instances] > 0} {
  fail "[llength $withdrawn_instances] instances of the withdrawn $withdrawn"
}
puts "PASS memory_list"
