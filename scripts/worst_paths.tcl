#!/bin/sh
# Worst setup paths at SS and hold paths at FF, from a routed database and the sign-off SPEF
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
status=0; for corner in SS FF; do env WORST_DB="$1" WORST_SPEF_DIR="$2" WORST_SDC="${3:-constraints/cdec_func.sdc}" WORST_CORNER=$corner openroad -exit -no_init -no_splash "$0" || status=1; done; exit $status

proc fail {reason} {
  puts "FAIL worst_paths: $reason"
  exit 1
}

proc input_file {variable kind} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read $kind '$path'"
  }
  return $path
}

set corner [expr {[info exists ::env(WORST_CORNER)] ? $::env(WORST_CORNER) : ""}]
if {$corner ni {SS FF}} {
  fail "corner '$corner' is neither SS nor FF"
}
set db_file [input_file WORST_DB database]
set sdc_file [input_file WORST_SDC SDC]
set ::env(WORST_SPEF) [expr {[info exists ::env(WORST_SPEF_DIR)] ? "$::env(WORST_SPEF_DIR)/$corner.spef" : ""}]
set spef_file [input_file WORST_SPEF SPEF]
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# design
if {[catch {read_db $db_file} message]} {
  fail "read_db $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}

# Liberty of the one corner
# Only the flavors that the design uses are read. The kit's Liberty files
# give thousands of STA-1212 warnings on output timing groups, which are
# muted as the kit's own flow does.
suppress_message STA 1212
set flavors {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> suffix]} {
    dict set flavors [dict get {L LVT SL SLVT R RVT} $suffix] 1
  }
}
foreach flavor [dict keys $flavors] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib*]
    if {[llength $lib] != 1} {
      fail "no single $group $flavor $corner Liberty file in $lib_dir"
    }
    if {[catch {read_liberty $lib} message]} {
      fail "read_liberty $lib: $message"
    }
  }
}
foreach master [dict keys $macro_masters] {
  if {![file readable $lib_dir/$master.lib]} {
    fail "no Liberty view of macro $master"
  }
  read_liberty $lib_dir/$master.lib
}

# The port budgets count from the mean register arrival, which the SDC
# measures on the tree as built, so the SPEF is read before it. The SDC's
# port loads are timed right only once the SPEF is read again after them.
if {[catch {read_spef $spef_file} message]} {
  fail "read_spef $spef_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
set_propagated_clock [all_clocks]
read_spef $spef_file

proc format_figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# five worst paths, each to its own endpoint
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set ends {}
foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  if {[$end is_unconstrained]} continue
  lappend ends [list [sta::time_sta_ui [$end slack]] $end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 4]
if {![llength $ends]} {
  fail "no $check path at $corner in $db_file"
}

proc is_port {pin} {
  return [expr {[$pin instance] eq "NULL" || [$pin instance] eq [sta::top_instance]}]
}

# Clock arrival at the register or SRAM that launches a path, late for setup
# and early for hold, less the time of the clock's edge. An SRAM read is
# launched by its read clock.
proc launch_latency {inst clock side} {
  set chosen ""
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock]} continue
    if {$chosen eq "" || [get_property $pin lib_pin_name] eq "rclk"} {
      set chosen $pin
    }
  }
  if {$chosen eq ""} {
    return ""
  }
  set edge [expr {[string match {SDFL*} [get_property $inst ref_name]] ? "fall" : "rise"}]
  set arrival [get_property $chosen arrival_${side}_$edge]
  return [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
}

# What limits a path
proc classify {start finish clock_from clock_to skew delay check} {
  set start_name [get_full_name $start]
  set finish_name [get_full_name $finish]
  if {[is_port $start] || [is_port $finish]} {
    set port [expr {[is_port $start] ? $start_name : $finish_name}]
    return [expr {[string match scan_* $port] ? "scan port budget" : "port budget"}]
  }
  if {$clock_from ne $clock_to} {
    return "clock crossing"
  }
  set skewed [expr {$skew ne "" && ($check eq "hold" ? $skew > $delay / 2 : -$skew > $delay / 4)}]
  set kind "register to register"
  if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
    set kind "SRAM read to register"
  } elseif {[[[sta::sta_to_db_inst [$finish instance]] getMaster] isBlock]} {
    set kind "register to SRAM"
  } elseif {[get_property $finish lib_pin_name] eq "SI"} {
    set kind "scan link"
  }
  return [expr {$skewed ? "$kind, clock skew" : $kind}]
}

# Everything is read from the paths before the launch clocks are timed, since
# a later query can free the paths that find_timing_paths returned.
set rows {}
foreach entry $ends {
  lassign $entry slack end
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set finish [get_property [lindex $points end] pin]
  set cells {}
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {![is_port $pin]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set clock_from [get_property $end startpoint_clock]
  set clock_to [get_property $end endpoint_clock]
  lappend rows [dict create slack $slack start $start finish $finish cells [dict size $cells] \
    start_arrival [get_property [lindex $points 0] arrival] arrival [get_property [lindex $points end] arrival] \
    clock_from [expr {$clock_from eq "" ? "" : [get_name $clock_from]}] \
    clock_to [expr {$clock_to eq "" ? "" : [get_name $clock_to]}] \
    capture [expr {[is_port $finish] ? "" : [sta::time_sta_ui [$end target_clk_delay]]}]]
}

puts "$check at $corner, [file tail $db_file], [file tail $spef_file], [file tail $sdc_file]"
puts "number|start|end|slack ps|cells|data path ps|launch clock ps|capture clock ps|skew ps|limit"
set number 0
foreach row $rows {
  dict with row {}
  incr number
  set launch ""
  if {![is_port $start] && $clock_from ne ""} {
    set launch [launch_latency [$start instance] $clock_from $side]
  }
  set delay [expr {$arrival - ($launch eq "" ? $start_arrival : $launch)}]
  set skew [expr {$launch eq "" || $capture eq "" ? "" : $capture - $launch}]
  set kind [classify $start $finish $clock_from $clock_to $skew $delay $check]
  puts [format "%d|%s|%s|%.1f|%d|%.1f|%s|%s|%s|%s" $number [get_full_name $start] [get_full_name $finish] $slack \
    $cells $delay [format_figure $launch] [format_figure $capture] [format_figure $skew] $kind]
}
puts "PASS worst_paths: $number $check paths at $corner"
