# After the tree: SRAM clocks on leaf nets, port budgets, setup and hold repair

set block [ord::get_db_block]

# register leaf nets of clk
# The tree below the clock port is walked through its buffers. A leaf is a
# net that clocks scan flops, and clock gates end the walk, so that an SRAM
# never lands behind a gate.
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master_name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match SDF* $master_name]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  utl::error FLW 953 "no register leaf net found below [$clock_net getName]"
}

# Each SRAM clock pin joins the leaf net whose driver is nearest.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 954 [format "%s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# constraints with the tree
# The port budgets count from the mean register arrival, which exists only
# now, so the flow's constraints are read again with the tree marked built.
set ::clock_tree_built 1
source $::env(CDEC_ROOT)/constraints/cdec_flow.sdc
estimate_parasitics -placement

# repair at both corners
source $::env(CDEC_ROOT)/flow/delay_cells.tcl
repair_timing_helper -setup
repair_timing_helper -hold

# One pass of hold repair stops on its first stuck endpoint (RSZ-0064), with
# ring scan links still about 170 ps short. A second pass starts from the
# delay cells that the first one left.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing_helper -hold
}

source $::env(CDEC_ROOT)/flow/delay_padding.tcl
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# clock figures
# A failing report must not cost the stage, so each one is caught.
set report $::env(REPORTS_DIR)/4_clocks.txt
file delete $report
foreach scene {slow fast} {
  catch {report_clock_latency -scenes $scene -digits 1 >> $report}
  catch {report_clock_skew -setup -scenes $scene -digits 1 >> $report}
  catch {report_clock_skew -hold -scenes $scene -digits 1 >> $report}
}
catch {report_worst_slack -max >> $report}
catch {report_worst_slack -min >> $report}
catch {report_tns >> $report}
