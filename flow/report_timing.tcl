# Timing of a placed or routed database with the functional constraints:
# setup at SS, hold at FF, worst paths grouped by the units they join

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CDEC_DB)
source_env_var_if_exists LAYER_PARASITICS_FILE
if {![env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Once the tree exists, clocks are propagated and the port budgets follow it.
if {![string match 3_* $::env(CDEC_DB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CDEC_ROOT)/constraints/cdec_func.sdc

set report [open $::env(CDEC_REPORT) w]

# The unit of a pin: the first level of its instance name, or the port.
proc unit_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set name [get_full_name [$pin instance]]
  set name [string map {\\ {}} $name]
  return [lindex [split $name .] 0]
}

# Every endpoint of one check at one corner with less slack than the limit
# (ps), worst first.
proc ends_below {scene delay limit} {
  set ends {}
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    if {[$end slack] < [sta::time_ui_sta $limit]} {
      lappend ends $end
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
}

proc summary {scene delay label {limit 0}} {
  upvar report report
  set ends [ends_below $scene $delay $limit]
  set total 0.0
  set failing 0
  set groups {}
  foreach end $ends {
    set path [$end path]
    set slack [$end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    set key [list [unit_of [[$path start_path] pin]] [unit_of [$path pin]]]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack 0.0]
    }
    lassign [dict get $groups $key] count worst sum
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$sum + $slack}]]
  }
  set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] : 1.0}]
  foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [$end slack])}]
  }
  puts $report [format "%-6s at %-4s  WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
    $label $scene [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  return $groups
}

puts $report "timing of $::env(CDEC_DB), functional constraints, estimated wires\n"
# Setup groups take every endpoint within 5% of the period (62 ps) of failing,
# where the clock tree and hold repair can still take the slack.
set setup_groups [summary slow max setup 62.5]
set hold_groups [summary fast min hold]
summary slow min hold
puts $report ""

# Vt mix and size
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "standard cells %d (taps left out), %.0f um2, SLVT %d (%.1f%%)\n" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

proc group_table {title groups} {
  upvar report report
  puts $report $title
  puts $report [format "%-40s %-40s %6s %9s %11s" "from" "to" "count" "worst ps" "total ps"]
  set rows {}
  dict for {key value} $groups {
    lappend rows [concat $key $value]
  }
  foreach row [lrange [lsort -real -index 3 $rows] 0 24] {
    lassign $row from to count worst sum
    puts $report [format "%-40s %-40s %6d %9.1f %11.1f" $from $to $count [sta::time_sta_ui $worst] [sta::time_sta_ui $sum]]
  }
  puts $report ""
}
group_table "setup endpoints at slow with less than 62 ps of slack, by start and end unit" $setup_groups
group_table "failing hold endpoints at fast by start and end unit (repaired after the clock tree)" $hold_groups

puts $report "worst paths at slow"
close $report
report_checks -scenes slow -path_delay max -path_group clk -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1 >> $::env(CDEC_REPORT)
