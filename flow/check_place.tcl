# Gate on the placed database: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply stops the
# flow. Writes PASS or FAIL lines to CDEC_REPORT.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CDEC_DB)

set problems {}
set report [open $::env(CDEC_REPORT) w]

# constraints
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
    lappend problems "sdc: $line"
  }
}

set setup_file $::env(OBJECTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks > $setup_file
set stream [open $setup_file]
set setup_log [string trim [read $stream]]
close $stream

# Spare flops have their clock tied low, so check_setup lists their clock
# pins as unclocked. Those pins are dropped from its report, and a warning
# left with no pin goes with them.
set kept {}
set header ""
set items {}
foreach line [concat [split $setup_log \n] [list ""]] {
  if {[string match { *} $line]} {
    if {!([string match *unclocked* $header] && [regexp {^\s*spare_g[0-9]+_sdf[hl]/CLK$} $line])} {
      lappend items $line
    }
    continue
  }
  if {$header ne "" && ([llength $items] || ![string match *unclocked* $header])} {
    lappend kept $header {*}$items
  }
  set header $line
  set items {}
}
if {[llength $kept]} {
  lappend problems "check_setup: [lindex $kept 0] [string trim [lindex $kept 1]]"
}

source $::env(CDEC_ROOT)/flow/spare_chains.tcl
set on_chains [spares_on_chains]
if {[llength $on_chains]} {
  lappend problems "spare flops on a scan chain: [lrange $on_chains 0 4]"
}

# check_setup passes an output whose delay was removed, so each output is
# asked for an unconstrained path too
set free_outputs {}
foreach port [all_outputs] {
  foreach end [find_timing_paths -to $port -unconstrained -path_delay max] {
    if {[$end is_unconstrained]} {
      lappend free_outputs [get_full_name $port]
      break
    }
  }
}
if {[llength $free_outputs]} {
  lappend problems "unconstrained outputs: [llength $free_outputs] [lrange $free_outputs 0 4]"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
set placement_file $::env(OBJECTS_DIR)/check_placement.txt
if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
  lappend problems "check_placement: $message"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend problems "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "power grid $net: $message"
  }
}

foreach problem $problems {
  puts $report "FAIL $problem"
}
puts $report [expr {[llength $problems] ? "FAIL [llength $problems] problems" : "PASS [llength $macros] macros, constraints and supplies clean"}]
close $report
