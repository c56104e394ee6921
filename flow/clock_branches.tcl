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
# A late branch takes its clock from the net above its parent buffer, about
# one buffer earlier; a branch under a clock gate or on the port's own net
# has no such net and is reported as stuck, and the walk goes on below it.
# An early branch gets a BUFx12 in front of it, about one buffer later.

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

# Moves one branch; returns the nets whose pins changed.
proc move_branch {kind inst} {
  set block [ord::get_db_block]
  set clock_pin [branch_clock_pin $inst]
  set from [$clock_pin getNet]
  if {$kind eq "late"} {
    set to [branch_net_above $inst]
    $clock_pin disconnect
    $clock_pin connect $to
    return [list $from $to]
  }
  if {$kind ne "early"} {
    return {}
  }
  set index 0
  while {[$block findInst "eco_clkbuf_branch_$index"] ne "NULL" || [$block findNet "eco_clknet_branch_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "eco_clkbuf_branch_$index"]
  set net [odb::dbNet_create $block "eco_clknet_branch_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return [list $from $net]
}
