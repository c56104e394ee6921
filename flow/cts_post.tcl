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

# Each SRAM clock pin gets a leaf buffer of its own, a twin of the nearest
# leaf driver on the same parent net, placed just outside the macro. Hung
# directly on a register leaf, the pin's 25 fF slowed that leaf's flops past
# the 60 ps clock slew limit.
set dbu [$block getDbUnitsPerMicron]
set sram_leaf 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  if {!$found} {
    set x [$box xMin]
    set y [$box yMin]
  }
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set driver [[$best getFirstOutput] getInst]
  set parent ""
  foreach driver_pin [$driver getITerms] {
    if {[$driver_pin isInputSignal] && [$driver_pin getNet] ne "NULL"} {
      set parent [$driver_pin getNet]
    }
  }
  if {$parent eq ""} {
    utl::error FLW 955 "leaf driver [$driver getName] has no input net"
  }

  # just outside the macro edge nearest to the pin, clear of the halo
  set margin [expr {2 * $dbu}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap place_x place_y
  set core [$block getCoreArea]
  set place_x [expr {min(max($place_x, [$core xMin]), [$core xMax] - $margin)}]
  set place_y [expr {min(max($place_y, [$core yMin]), [$core yMax] - $margin)}]

  incr sram_leaf
  set buffer [odb::dbInst_create $block [$driver getMaster] sram_clock_leaf_$sram_leaf]
  set leaf [odb::dbNet_create $block sram_clock_leaf_net_$sram_leaf]
  $leaf setSigType CLOCK
  $buffer setLocation $place_x $place_y
  $buffer setPlacementStatus PLACED
  foreach buffer_pin [$buffer getITerms] {
    set mterm [$buffer_pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $buffer_pin connect $parent
    } else {
      $buffer_pin connect $leaf
    }
  }
  $iterm connect $leaf
  utl::info FLW 954 [format "%s/%s on its own leaf from %s, %.1f um from the nearest leaf driver" \
    $inst_name $pin_name [$parent getName] [expr {double($best_distance) / $dbu}]]
}

# far sinks onto the nearest leaf of their own tree
# The tree builder's clusters can take a flop from another region: one flop
# of the held-symbol clock sat 77 um from its leaf buffer and saw 90 ps of
# clock slew at SS. Such a flop moves to the nearest leaf buffer under the
# same root (clock port or clock gate), which is balanced like its own.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      return [$net getName]
    }
    set above ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set above [$pin getNet]
      }
    }
    if {$above eq ""} {
      return [$net getName]
    }
    set net $above
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set far_limit [expr {30 * $dbu}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach pin [$net getITerms] {
    if {[string match SDF* [[[$pin getInst] getMaster] getName]]} {
      lappend leaf_nets [list $net [clock_root $net] [center [$driver getInst]]]
      break
    }
  }
}
set moved 0
foreach entry $leaf_nets {
  lassign $entry net root driver_xy
  lassign $driver_xy driver_x driver_y
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match SDF* [[$inst getMaster] getName]] || [$pin isOutputSignal]} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $far_limit} continue
    set best ""
    set best_distance $distance
    foreach other $leaf_nets {
      lassign $other other_net other_root other_xy
      if {$other_root ne $root} continue
      lassign $other_xy other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if {$best eq ""} continue
    $pin disconnect
    $pin connect $best
    incr moved
    utl::info FLW 956 [format "%s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
      [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
utl::info FLW 957 "$moved far clock sinks moved to a nearer leaf"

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
