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

# leaf buffers at a smaller size
# The tree builder drives every register leaf with BUFx12, whose internal
# power was 1.63 mW of the 3.27 mW clock network on the workload of the 1.2
# release build. A leaf drives about ten flops over 10 um, which BUFx6f
# drives with little more delay, and the steps below time the tree with it.
# Each leaf driver of registers, in every clock tree, takes the smaller cell.
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
  foreach pin [$net getITerms] {
    if {[string match SDF* [[[$pin getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster $leaf_master
      incr resized
      break
    }
  }
}
utl::info FLW 979 "$resized register leaf buffers resized to BUFx6f"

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
# to the parent net whose driver is nearest to its own buffer. The step runs
# again once the SRAM gates load their parent nets.
proc parent_nets {leaves} {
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
  return $parents
}

proc move_late_leaves {parents limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [leaf_spans] spans latest mean
  set moved 0
  dict for {key span} $spans {
    lassign $span net early late
    if {$early <= $mean + $limit} continue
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
}

set parents [parent_nets $leaves]
move_late_leaves $parents 30

# SRAM clock gates on early parent nets
# Each SRAM clock gate takes the place of a leaf buffer: it stands beside a
# register leaf buffer near its macro's clock pin, and its clock pin joins
# the net that feeds that buffer. The parent net so gets a short stub, and
# the long wire to the macro is on the gated side, which toggles only with
# an access. Of the leaf buffers up to 8 um further than the nearest one,
# and no further than 20 um from the pin, the gate takes the one whose input
# is clocked first at SS. On the nearest leaf alone, the two register-file
# gates of one macro loaded a level-5 net that spans 111 um, its leaves came
# 50 ps after the mean, and they set the latest register of the routed tree
# (399.7 ps against a mean of 342.6 ps). An early parent is a short one near
# the trunk, where the gate's load delays little, and the SRAM pin, which
# otherwise comes after the mean, moves toward it.
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc leaf_input {net} {
  set driver [[$net getFirstOutput] getInst]
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return $pin
    }
  }
  return ""
}

set gate_window [expr {8 * $dbu}]
set gate_reach [expr {20 * $dbu}]
set ::sram_gates {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  lappend ::sram_gates $inst_name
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
  set candidates {}
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [leaf_input $net] eq ""} continue
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
    lappend candidates [list $net $distance]
  }
  set candidates [lsort -integer -index 1 $candidates]
  set nearest [lindex $candidates 0 1]
  set best ""
  set best_time ""
  foreach candidate $candidates {
    lassign $candidate net distance
    if {$distance > $nearest + $gate_window || ($distance > $gate_reach && $best ne "")} break
    set input [leaf_input $net]
    set time [slow_arrival [iterm_pin $input]]
    if {$time eq ""} continue
    if {$best eq "" || $time < $best_time} {
      set best $net
      set best_time $time
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "no clocked leaf buffer near the clock pin of [[$macro_pin getInst] getName]"
  }
  set driver [[$best getFirstOutput] getInst]
  set parent [[leaf_input $best] getNet]
  # up to 2 um from the leaf buffer, toward the macro pin
  lassign [$driver getLocation] driver_x driver_y
  set step [expr {2 * $dbu}]
  set gate_x [expr {$driver_x + max(-$step, min($step, $x - $driver_x))}]
  set gate_y [expr {$driver_y + max(-$step, min($step, $y - $driver_y))}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  $iterm connect $parent
  utl::info FLW 954 [format "%s/%s on %s, beside leaf driver %s, %.1f um from the macro pin, leaf input %.1f ps at SS" \
    $inst_name $pin_name [$parent getName] [$driver getName] [expr {double($best_distance) / $dbu}] $best_time]
}

estimate_parasitics -placement
sta::worst_slack_cmd max

# late SRAM gates one level up
# Routing moved the SRAM pins 0 to 22 ps later against the register mean
# than these estimates on the 1.2 release build, and the specification
# allows 40 ps. A gate whose macro pin is more than 30 ps after the mean
# here takes its clock from the net above its leaf buffer's parent, about
# one buffer earlier, as the ECO does after routing at 35 ps. The other SRAM
# gates on the same parent go up with it. Each gate so raised loads a
# level-4 net and delays the registers below it: at 20 ps, 13 of the 16
# gates went up and the register spread grew from 61.4 to 68.9 ps.
proc sram_pin_offsets {mean} {
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set time [slow_arrival [iterm_pin $iterm]]
      if {$time eq ""} continue
      set gate [[[$iterm getNet] getFirstOutput] getInst]
      lappend offsets [list $gate "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$time - $mean}]]
    }
  }
  return $offsets
}
lassign [leaf_spans] spans latest mean
set raised_parents {}
foreach entry [sram_pin_offsets $mean] {
  lassign $entry gate pin offset
  utl::info FLW 981 [format "%s %.1f ps from the register mean at SS" $pin $offset]
  if {$offset <= 30} continue
  set net [[$gate findITerm CLK] getNet]
  dict set raised_parents [$net getName] $net
}
dict for {name net} $raised_parents {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set above ""
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set above [$pin getNet]
    }
  }
  if {$above eq ""} continue
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[lsearch -exact $::sram_gates [$gate getName]] < 0 || [[$iterm getMTerm] getName] ne "CLK"} continue
    $iterm disconnect
    $iterm connect $above
    utl::info FLW 982 "[$gate getName] from $name to [$above getName]"
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
move_late_leaves $parents 30

# early gated branches one buffer later
# The tree builder hangs every register clock gate on the top levels of the
# tree and balances its branch against the free leaves only coarsely. On the
# 1.2 release build the prefetch gate's branch held the earliest registers,
# 30 ps before the routed mean at SS, and with the held-symbol gate's branch
# at the other end it set the register skew (59.5 ps at FF against 60). A
# branch whose earliest register comes more than 20 ps before the mean here
# gets a BUFx12 in front of its gate, about one buffer later. A late branch
# is left to the ECO, which sees the routed wires: the held-symbol branch
# came 18 ps later against the mean routed than on these estimates.
proc branch_span {gate} {
  set early ""
  set late ""
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set time [slow_arrival [iterm_pin $iterm]]
        if {$time eq ""} continue
        set early [expr {$early eq "" ? $time : min($early, $time)}]
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $early $late]
}

lassign [leaf_spans] spans latest mean
set branch_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delayed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $::sram_gates [$gate getName]] >= 0} continue
  set clock_pin [$gate findITerm CLK]
  set parent [$clock_pin getNet]
  if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} continue
  lassign [branch_span $gate] early late
  if {$early eq ""} continue
  utl::info FLW 985 [format "%s: registers %.1f to %.1f ps at SS, mean %.1f ps" [$gate getName] $early $late $mean]
  if {$early < $mean - 20} {
    set buffer [odb::dbInst_create $block $branch_buffer "clkbuf_branch_$delayed"]
    set net [odb::dbNet_create $block "clknet_branch_$delayed"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 986 "[$gate getName] behind [$buffer getName] on [$parent getName]"
    incr delayed
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
utl::info FLW 984 "$delayed gated branches behind a buffer"

# No leaf balancing
# Earlier trees delayed early leaves with BUFx12 toward the latest register.
# On the placement of the 1.2 release that took 125 buffers and 0.07 mW of
# clock power on the workload, and left the earliest register where it was
# (321.0 ps routed): the earliest leaves hang on short parents near the
# trunk, and the latest register was set by the SRAM gates' loads, which
# the steps above now keep off long parent nets.
lassign [leaf_spans] spans latest mean
set earliest $latest
dict for {key span} $spans {
  set earliest [expr {min($earliest, [lindex $span 1])}]
}
set offsets {}
foreach entry [sram_pin_offsets $mean] {
  lappend offsets [lindex $entry 2]
}
utl::info FLW 959 [format "clock tree at SS: registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps; SRAM pins %.1f to %.1f ps from the mean" \
  $earliest $latest $mean [expr {$latest - $earliest}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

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
