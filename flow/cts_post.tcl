# After the tree: SRAM clock gates at the leaf level, port budgets, setup and hold repair

set block [ord::get_db_block]

# register leaf nets of clk
# The tree below the clock port is walked through its buffers. A leaf is a
# net that clocks scan flops, and clock gates end the walk, so that an SRAM
# gate never lands behind another gate.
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

set dbu [$block getDbUnitsPerMicron]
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

# register arrivals at SS
# The steps below move leaves by their registers' arrival. Only the clock is
# defined here, so that the port budgets are set once the tree is final.
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc slow_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ clk \^} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Registers of clk per leaf net: {net earliest latest}, and the latest and
# mean arrival at SS.
proc leaf_spans {} {
  set spans {}
  set latest 0
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match SDF* [get_property [$pin instance] ref_name]]} continue
    set time [slow_arrival $pin]
    if {$time eq ""} continue
    set net [$pin net]
    set key [get_full_name $net]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] net early late
      dict set spans $key [list $net [expr {min($early, $time)}] [expr {max($late, $time)}]]
    } else {
      dict set spans $key [list $net $time $time]
    }
    set latest [expr {max($latest, $time)}]
    set sum [expr {$sum + $time}]
    incr count
  }
  return [list $spans $latest [expr {$sum / $count}]]
}

proc driver_of {net} {
  set driver ""
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}

# late leaves to a nearer parent
# The tree builder puts some level-5 buffers in the channels between the
# store macros, far from the leaves they feed, and those leaves come 40 to
# 80 ps after the mean. A leaf clocked more than 30 ps after the mean moves
# to the parent net whose driver is nearest to its own buffer.
set parents {}
foreach net $leaves {
  set driver [[$net getFirstOutput] getInst]
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set parent [$pin getNet]
      set parent_driver [$parent getFirstOutput]
      if {$parent_driver ne "NULL"} {
        dict set parents [$parent getName] [list $parent [center [$parent_driver getInst]]]
      }
    }
  }
}
lassign [leaf_spans] spans latest mean
set moved 0
dict for {key span} $spans {
  lassign $span net early late
  if {$early <= $mean + 30} continue
  set leaf [sta::sta_to_db_net $net]
  set buffer [[$leaf getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  lassign [center $buffer] x y
  set input ""
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set input $pin
    }
  }
  if {$input eq "" || ![dict exists $parents [[$input getNet] getName]]} continue
  set best ""
  set best_distance 0
  dict for {name entry} $parents {
    lassign $entry parent xy
    lassign $xy parent_x parent_y
    set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq [$input getNet]} continue
  utl::info FLW 965 [format "%s (%.1f ps) from %s to %s, %.1f um from its driver" [$leaf getName] $early \
    [[$input getNet] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  $input disconnect
  $input connect $best
  incr moved
}
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [leaf_spans] spans latest2 mean2
utl::info FLW 966 [format "%d late leaves moved, latest register %.1f to %.1f ps at SS, mean %.1f ps" $moved $latest $latest2 $mean2]

# Each SRAM clock gate takes the place of a leaf buffer. It moves beside the
# register leaf buffer nearest to its macro's clock pin, and its clock pin
# joins the net that feeds that buffer. The parent net so gets a short stub,
# and the long wire to the macro is on the gated side, which toggles only
# with an access.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set gate [$block findInst $inst_name]
  set iterm [$gate findITerm $pin_name]
  set macro_pin ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro_pin $load
    }
  }
  lassign [$macro_pin getAvgXY] found x y
  if {!$found} {
    utl::error FLW 963 "no shape for the clock pin of [[$macro_pin getInst] getName]"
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
  # up to 2 um from the leaf buffer, toward the macro pin
  lassign [$driver getLocation] driver_x driver_y
  set step [expr {2 * $dbu}]
  set gate_x [expr {$driver_x + max(-$step, min($step, $x - $driver_x))}]
  set gate_y [expr {$driver_y + max(-$step, min($step, $y - $driver_y))}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  $iterm connect $parent
  utl::info FLW 954 [format "%s/%s on %s, beside leaf driver %s, %.1f um from the macro pin" \
    $inst_name $pin_name [$parent getName] [$driver getName] [expr {double($best_distance) / $dbu}]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max

# leaf balancing
# The tree builder balances gated branches against free ones coarsely and
# leaves its early leaves as they are. A leaf whose earliest register is
# clocked more than 50 ps ahead of the reference at SS gets a buffer ahead
# of its registers, in up to four rounds, as long as its own latest register
# stays within the latest arrival. The reference is the latest register of
# clk, but at most 35 ps after the mean: the SRAM gates above load a few
# level-5 nets, and the registers below them alone set the latest arrival.
# Balancing every leaf to those few put BUFx12 on 22 to 248 leaves across
# three placements of one netlist, and the buffers cost clock power in
# proportion. At 1.1 the latest register was 35 ps after the mean.
set balance_window 50
set balance_step 25
set balance_above_mean 35
set delay_buffers 0
lassign [leaf_spans] spans latest mean
set reference [expr {min($latest, $mean + $balance_above_mean)}]
for {set round 1} {$round <= 4} {incr round} {
  lassign [leaf_spans] spans latest mean
  set added 0
  dict for {key span} $spans {
    lassign $span net early late
    if {$early >= $reference - $balance_window || $late + $balance_step > $latest} continue
    set driver [driver_of $net]
    incr delay_buffers
    insert_buffer -net $net -buffer_cell BUFx12_ASAP7_75t_L \
      -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
    # The leaf keeps its net, and the driver gets a new one up to the buffer.
    [sta::sta_to_db_net [$driver net]] setSigType CLOCK
    incr added
  }
  utl::info FLW 959 [format "leaf balancing round %d: latest register %.1f ps at SS, mean %.1f ps, reference %.1f ps, %d leaves delayed" $round $latest $mean $reference $added]
  if {!$added} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# scan chains on the finished tree, ahead of hold repair
source $::env(CDEC_ROOT)/flow/scan_order.tcl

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
