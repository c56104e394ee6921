#!/bin/sh
# Clock insertion delay and skew per clock at SS and FF, from a routed database and its SPEF
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" CHECK_SPEF="$2" CHECK_SDC="${3:-constraints/cdec_func.sdc}" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL check_clocks: $reason"
  exit 1
}

proc input_file {variable kind} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read $kind '$path'"
  }
  return $path
}

set db_file [input_file CHECK_DB database]
set spef_file [input_file CHECK_SPEF SPEF]
set sdc_file [input_file CHECK_SDC SDC]
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Corners
# Every flavor is read, since the design mixes them. The macro views are
# typical only, so the same file serves both corners. The kit's Liberty
# files give thousands of STA-1212 warnings on output timing groups, which
# are muted as the kit's own flow does.
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach flavor {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$date.lib*]
      if {[llength $lib] != 1} {
        fail "no single $group $flavor $tag Liberty file in $lib_dir"
      }
      if {[catch {read_liberty -corner $corner $lib} message]} {
        fail "read_liberty $lib: $message"
      }
    }
  }
}

# Design
if {[catch {read_db $db_file} message]} {
  fail "read_db $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]]} {
    dict set macro_masters [$master getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  if {![file readable $lib_dir/$master.lib]} {
    fail "no Liberty view of macro $master"
  }
  foreach corner {ss ff} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
foreach corner {ss ff} {
  if {[catch {read_spef -corner $corner $spef_file} message]} {
    fail "read_spef $spef_file: $message"
  }
}
set_propagated_clock [all_clocks]

# Latency per clock and corner
# The rising edge at the register clock pins is read from
# report_clock_latency (min and max network latency, and their difference).
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_property $clock sources]] == 0} {
    continue
  }
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> low high]
        || ![regexp -line {^\s*(-?[0-9.]+) skew$} $text -> skew]} {
      fail "no clock latency for $name at $corner:\n$text"
    }
    lappend rows [list $name [string toupper $corner] $low $high $skew]
  }
}
if {[llength $rows] == 0} {
  fail "no clock with a source in $sdc_file"
}

# Table for the README
set rule [format "%-12s %-6s %-14s %-14s %-9s" [string repeat = 12] [string repeat = 6] \
  [string repeat = 14] [string repeat = 14] [string repeat = 9]]
puts $rule
puts [format "%-12s %-6s %-14s %-14s %-9s" Clock Corner "Insertion min" "Insertion max" "Skew"]
puts $rule
foreach row $rows {
  lassign $row name corner low high skew
  puts [format "%-12s %-6s %14s %14s %9s" $name $corner "$low ps" "$high ps" "$skew ps"]
}
puts $rule
puts "PASS check_clocks"
