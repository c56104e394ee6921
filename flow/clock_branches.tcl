# Branches of the clk tree whose registers all come late or all come early
# against the register mean, and their moves; sourced by the ECO
# (flow/eco.tcl) and by its fault test (flow/branches_fault.tcl).
#
# The specification limits the clk register skew at SS and at FF, and the
# skew is set by the branches at either end of the register arrivals. A
# branch is a clock tree cell (buffer or clock gate) and everything below it.
# The tree is walked from the clk port, top down. The first cell on a path
# whose earliest register comes more than the late limit after the register
# mean at SS, or whose latest register comes more than the early limit
# before it, is taken, and the walk does not go below it. So the rule acts
# on any level of the tree, on gated and free branches alike, and on the
# largest branch that is wholly late or wholly early. Branches that hold an
# SRAM clock pin are left to the SRAM rule of the ECO.
#
# A late branch under a clock gate or on the port's own net has no parent
# buffer to work on; it is reported as stuck, and the walk goes on below
# it. The moves are planned further down.

# The slow and the fast corner's names as loaded
if {![info exists ::branch_corners]} {
  set ::branch_corners {slow fast}
}

# Latest arrival of clk's rising edge at a pin at a corner
proc branch_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ clk \\^" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc branch_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

# The output nets of a tree cell: a buffer's or inverter's output, or a
# clock gate's gated clock.
proc branch_outputs {inst iterm} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    set net [[$inst findITerm GCLK] getNet]
    return [expr {$net eq "NULL" ? {} : [list $net]}]
  }
  if {![regexp {^(BUF|INV|HB)} $master_name]} {
    return {}
  }
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Register arrivals at SS and FF below a net: {early_ss late_ss early_ff
# late_ff sram}, where sram is 1 when an SRAM clock pin is below it. The
# figures of each tree cell go into the array named by spans_var.
proc branch_spans {net spans_var} {
  upvar 1 $spans_var spans
  set result [list "" "" "" "" 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      lset result 4 1
      continue
    }
    if {[branch_is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set pin [get_pins "$name/CLK"]
      set ss [branch_arrival $pin [lindex $::branch_corners 0]]
      set ff [branch_arrival $pin [lindex $::branch_corners 1]]
      if {$ss eq "" || $ff eq ""} continue
      set below [list $ss $ss $ff $ff 0]
    } else {
      set outputs [branch_outputs $inst $iterm]
      if {![llength $outputs]} continue
      set below [list "" "" "" "" 0]
      foreach output $outputs {
        set part [branch_spans $output spans]
        foreach index {0 2} {
          set value [lindex $part $index]
          set have [lindex $below $index]
          if {$value ne "" && ($have eq "" || $value < $have)} {
            lset below $index $value
          }
        }
        foreach index {1 3} {
          set value [lindex $part $index]
          set have [lindex $below $index]
          if {$value ne "" && ($have eq "" || $value > $have)} {
            lset below $index $value
          }
        }
        if {[lindex $part 4]} {
          lset below 4 1
        }
      }
      set spans($name) $below
    }
    foreach index {0 2} {
      set value [lindex $below $index]
      set have [lindex $result $index]
      if {$value ne "" && ($have eq "" || $value < $have)} {
        lset result $index $value
      }
    }
    foreach index {1 3} {
      set value [lindex $below $index]
      set have [lindex $result $index]
      if {$value ne "" && ($have eq "" || $value > $have)} {
        lset result $index $value
      }
    }
    if {[lindex $below 4]} {
      lset result 4 1
    }
  }
  return $result
}

# {mean_ss mean_ff earliest_ss latest_ss earliest_ff latest_ff count} of the
# clk registers
proc branch_register_figures {} {
  set sum_ss 0.0
  set sum_ff 0.0
  set count 0
  set figures [list 0 0 "" "" "" ""]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![branch_is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set ss [branch_arrival $pin [lindex $::branch_corners 0]]
    set ff [branch_arrival $pin [lindex $::branch_corners 1]]
    if {$ss eq "" || $ff eq ""} continue
    set sum_ss [expr {$sum_ss + $ss}]
    set sum_ff [expr {$sum_ff + $ff}]
    incr count
    foreach {index value} [list 2 $ss 4 $ff] {
      set have [lindex $figures $index]
      if {$have eq "" || $value < $have} {
        lset figures $index $value
      }
    }
    foreach {index value} [list 3 $ss 5 $ff] {
      set have [lindex $figures $index]
      if {$have eq "" || $value > $have} {
        lset figures $index $value
      }
    }
  }
  if {!$count} {
    utl::error FLW 966 "no clk register arrival at the slow and fast corners"
  }
  lset figures 0 [expr {$sum_ss / $count}]
  lset figures 1 [expr {$sum_ff / $count}]
  lappend figures $count
  return $figures
}

# The driver of a tree cell's clock input, when it is a buffer: the net
# above that buffer, else "".
proc branch_net_above {inst} {
  set clock_pin [branch_clock_pin $inst]
  set parent [$clock_pin getNet]
  set driver [$parent getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach pin [[$driver getInst] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return ""
}

proc branch_clock_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# {kind cell offset} for each branch wholly later than late_limit or wholly
# earlier than early_limit against the register mean at SS (ps); kind is
# late, early or stuck (late with no net above its parent).
proc clock_branches {late_limit early_limit} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set root [[$block findBTerm clk] getNet]
  array set spans {}
  branch_spans $root spans
  lassign [branch_register_figures] mean_ss
  set found {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![info exists spans([$inst getName])]} continue
      lassign $spans([$inst getName]) early_ss late_ss early_ff late_ff sram
      if {$early_ss eq ""} continue
      if {!$sram && $early_ss - $mean_ss > $late_limit} {
        if {[branch_net_above $inst] ne ""} {
          lappend found [list late $inst [expr {$early_ss - $mean_ss}]]
          continue
        }
        # Below a cell that cannot move, its branches can take its input net.
        lappend found [list stuck $inst [expr {$early_ss - $mean_ss}]]
      } elseif {!$sram && $mean_ss - $late_ss > $early_limit} {
        lappend found [list early $inst [expr {$late_ss - $mean_ss}]]
        continue
      }
      lappend nets {*}[branch_outputs $inst $iterm]
    }
  }
  return $found
}

# Planning of the moves
# How far a move shifts a branch depends on the wires that it changes: on
# the 1.4 layout, eight late leaves taken one level up came 80 ps earlier
# routed, from 36-46 ps after the register mean at SS to 33-44 ps before it.
# So each move is tried, and its shift is read from placement estimates of
# the wires before and after it, added to the extracted arrivals. A move
# also costs the setup paths into the registers that it makes earlier, and
# the hold paths out of them: the 80 ps move above left setup at -41.4 ps.
# Nothing moves while the register skew is 3 ps under its limits at SS and
# FF. The setup WNS of each move is predicted the same way. Of the moves
# that bring the skew there with no predicted setup miss, the one that
# shifts its registers least is kept; else, of those that bring the skew
# there, the one with the best predicted setup; else the one that most
# lowers the skew (the larger of its SS and FF figures, each against its
# limit), if it lowers it by more than three percent of the limit.
# Late branches under one parent buffer are one group, with these moves: the
# parent sized up to BUFx16f or BUFx24, a copy of the parent near the late
# branches that drives them, or the late branches one level up. An early
# branch gets a BUFx4f, BUFx6f or BUFx12 in front of it.

set ::branch_limits {80 60}

# clk register clock pins below a net
proc branch_registers {net} {
  set pins {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[branch_is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/CLK"
        }
        continue
      }
      lappend nets {*}[branch_outputs $inst $iterm]
    }
  }
  return $pins
}

# {ss ff} of each pin, as a dict
proc branch_times {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $pins {
    set pin [get_pins $name]
    dict set times $name [list [branch_arrival $pin [lindex $::branch_corners 0]] [branch_arrival $pin [lindex $::branch_corners 1]]]
  }
  return $times
}

# the skew objective of a dict of {ss ff} arrivals
proc branch_objective {times} {
  set first 1
  dict for {name pair} $times {
    lassign $pair ss ff
    if {$ss eq "" || $ff eq ""} continue
    if {$first} {
      lassign [list $ss $ss $ff $ff] min_ss max_ss min_ff max_ff
      set first 0
    }
    set min_ss [expr {min($min_ss, $ss)}]
    set max_ss [expr {max($max_ss, $ss)}]
    set min_ff [expr {min($min_ff, $ff)}]
    set max_ff [expr {max($max_ff, $ff)}]
  }
  lassign $::branch_limits limit_ss limit_ff
  return [list [expr {max(($max_ss - $min_ss) / $limit_ss, ($max_ff - $min_ff) / $limit_ff)}] \
    [expr {$max_ss - $min_ss}] [expr {$max_ff - $min_ff}]]
}

proc branch_unique {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "eco_clkbuf_${prefix}_$index"] ne "NULL" || [$block findNet "eco_clknet_${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return $index
}

# Applies an action; returns {undo nets text}. Actions:
#   resize DRIVER MASTER
#   clone DRIVER ABOVE INSTS
#   raise ABOVE INSTS
#   delay INST MASTER
proc branch_apply {action} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  switch [lindex $action 0] {
    resize {
      lassign $action - driver master_name
      set old [$driver getMaster]
      $driver swapMaster [$db findMaster $master_name]
      set nets {}
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend nets [$iterm getNet]
        }
      }
      return [list [list resize $driver [$old getName]] $nets "[$driver getName] sized from [$old getName] to $master_name"]
    }
    clone {
      lassign $action - driver above insts
      set index [branch_unique clone]
      set copy [odb::dbInst_create $block [$driver getMaster] "eco_clkbuf_clone_$index"]
      set net [odb::dbNet_create $block "eco_clknet_clone_$index"]
      $net setSigType CLOCK
      set from [[branch_clock_pin [lindex $insts 0]] getNet]
      set x 0
      set y 0
      foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        set pin [branch_clock_pin $inst]
        $pin disconnect
        $pin connect $net
      }
      [$copy findITerm A] connect $above
      [$copy findITerm Y] connect $net
      $copy setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
      $copy setPlacementStatus PLACED
      return [list [list unclone $copy $net $from $insts] [list $above $from $net] \
        "[llength $insts] branches from [$from getName] to [$copy getName], a copy of [$driver getName] on [$above getName]"]
    }
    raise {
      lassign $action - above insts
      set from [[branch_clock_pin [lindex $insts 0]] getNet]
      foreach inst $insts {
        set pin [branch_clock_pin $inst]
        $pin disconnect
        $pin connect $above
      }
      return [list [list move $insts $from] [list $from $above] "[llength $insts] branches from [$from getName] up to [$above getName]"]
    }
    delay {
      lassign $action - inst master_name
      set index [branch_unique delay]
      set buffer [odb::dbInst_create $block [$db findMaster $master_name] "eco_clkbuf_delay_$index"]
      set net [odb::dbNet_create $block "eco_clknet_delay_$index"]
      $net setSigType CLOCK
      set pin [branch_clock_pin $inst]
      set from [$pin getNet]
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      return [list [list unclone $buffer $net $from [list $inst]] [list $from $net] \
        "[$inst getName] behind $master_name [$buffer getName] on [$from getName]"]
    }
  }
  utl::error FLW 965 "unknown branch action [lindex $action 0]"
}

proc branch_undo {undo} {
  set db [ord::get_db]
  switch [lindex $undo 0] {
    resize {
      lassign $undo - driver master_name
      $driver swapMaster [$db findMaster $master_name]
    }
    move {
      lassign $undo - insts from
      foreach inst $insts {
        set pin [branch_clock_pin $inst]
        $pin disconnect
        $pin connect $from
      }
    }
    unclone {
      lassign $undo - cell net from insts
      foreach inst $insts {
        set pin [branch_clock_pin $inst]
        $pin disconnect
        $pin connect $from
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
  }
}

# Plans the moves for the branches that clock_branches found (late and early
# only). Returns {action text} for each move kept, in order; the caller
# applies them with branch_apply. Every trial is undone, and the wires are
# left estimated.
proc plan_branches {found report} {
  set block [ord::get_db_block]
  set all {}
  foreach inst [$block getInsts] {
    if {![branch_is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend all "[$inst getName]/CLK"
  }
  # extracted arrivals, then updated by each kept move's predicted shift
  set predicted {}
  dict for {name pair} [branch_times $all] {
    if {[lindex $pair 0] ne "" && [lindex $pair 1] ne ""} {
      dict set predicted $name $pair
    }
  }
  lassign [branch_objective $predicted] objective skew_ss skew_ff
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts $report [format "branch planning: register skew %.1f ps SS, %.1f ps FF, setup WNS %.1f ps extracted" $skew_ss $skew_ff $setup]
  lassign $::branch_limits limit_ss limit_ff
  if {$skew_ss <= $limit_ss - 3 && $skew_ff <= $limit_ff - 3} {
    puts $report "  kept: none, the skew is 3 ps under its limits at SS and FF"
    return {}
  }

  # groups: late branches by parent net, early ones alone
  set groups {}
  set late [dict create]
  foreach entry $found {
    lassign $entry kind inst
    if {$kind eq "late"} {
      dict lappend late [[[branch_clock_pin $inst] getNet] getName] $inst
    } elseif {$kind eq "early"} {
      set parent [[branch_clock_pin $inst] getNet]
      set candidates {}
      foreach master {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
        lappend candidates [list delay $inst $master]
      }
      lappend groups [list $parent $candidates]
    }
  }
  dict for {parent_name insts} $late {
    set parent [$block findNet $parent_name]
    set driver [[$parent getFirstOutput] getInst]
    set above [branch_net_above [lindex $insts 0]]
    set candidates {}
    foreach master {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      if {[[$driver getMaster] getName] ne $master} {
        lappend candidates [list resize $driver $master]
      }
    }
    lappend candidates [list clone $driver $above $insts] [list raise $above $insts]
    set groups [linsert $groups 0 [list $above $candidates]]
  }

  estimate_parasitics -placement
  set kept {}
  set undos {}
  foreach group $groups {
    lassign $group scope candidates
    set pins [branch_registers $scope]
    set base [branch_times $pins]
    set base_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    # best so far: {tier key action text trial setup}; a lower tier wins,
    # then a lower key
    set best ""
    lassign $::branch_limits limit_ss limit_ff
    foreach action $candidates {
      lassign [branch_apply $action] undo nets text
      estimate_parasitics -placement
      set after [branch_times $pins]
      set trial_setup [expr {$setup + [sta::time_sta_ui [sta::worst_slack_cmd max]] - $base_setup}]
      set trial $predicted
      set shift 0.0
      foreach name $pins {
        if {![dict exists $trial $name]} continue
        lassign [dict get $trial $name] ss ff
        lassign [dict get $base $name] ss0 ff0
        lassign [dict get $after $name] ss1 ff1
        if {$ss0 eq "" || $ss1 eq "" || $ff0 eq "" || $ff1 eq ""} continue
        dict set trial $name [list [expr {$ss + $ss1 - $ss0}] [expr {$ff + $ff1 - $ff0}]]
        set shift [expr {max($shift, abs($ss1 - $ss0))}]
      }
      lassign [branch_objective $trial] trial_objective trial_ss trial_ff
      set meets [expr {$trial_ss <= $limit_ss - 3 && $trial_ff <= $limit_ff - 3}]
      puts $report [format "  trial: %s: predicted skew %.1f ps SS, %.1f ps FF, setup WNS %.1f ps, registers shifted up to %.1f ps at SS%s" \
        $text $trial_ss $trial_ff $trial_setup $shift [expr {$meets ? ", within the limits" : ""}]]
      if {$meets && $trial_setup >= 0} {
        set candidate [list 0 $shift]
      } elseif {$meets} {
        set candidate [list 1 [expr {-$trial_setup}]]
      } elseif {$trial_objective < $objective - 0.03} {
        set candidate [list 2 $trial_objective]
      } else {
        set candidate ""
      }
      if {$candidate ne "" && ($best eq "" || [lindex $candidate 0] < [lindex $best 0] ||
          ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1]))} {
        set best [concat $candidate [list $action $text $trial $trial_setup $trial_objective]]
      }
      branch_undo $undo
    }
    estimate_parasitics -placement
    if {$best eq ""} {
      puts $report "  kept: none for the branches on [$scope getName]"
      continue
    }
    lassign $best tier key action text trial setup objective
    # A kept move stays in place while the next groups are tried.
    lappend undos [lindex [branch_apply $action] 0]
    estimate_parasitics -placement
    set predicted $trial
    lappend kept [list $action $text]
    puts $report "  kept: $text"
  }
  # The kept moves are taken out again: the caller applies them once the
  # incremental route has started, so that it routes their nets.
  foreach undo [lreverse $undos] {
    branch_undo $undo
  }
  return $kept
}
