# Damaged copies of a database for the scan chain limit's fault tests, with a
# netlist when DAMAGE_NETLIST names one. DAMAGE is one of:
#   join   chains 0 and 22 take over the tails of chains 1 and 23 and hold
#          216 flops each
#   flops  clk flops added on one clock leaf until 22 chains need 216 flops
#   deep   the flop DAMAGE_FLOP made a synchronizer first stage six cells
#          deep: its D input samples a ring_clk register through six
#          buffers, one more than a walk of the cone that stops at four
#          cells and at the stage's input sees

read_db $::env(DAMAGE_FROM)
set block [ord::get_db_block]
set limit 215

# scan inputs fed by a net, through buffers and delay cells
proc scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_flops {chain} {
  set flops {}
  set loads [scan_inputs [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $loads] == 1} {
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set loads [scan_inputs [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads]} {
    utl::error FLW 1010 "chain $chain branches after [llength $flops] flops"
  }
  return $flops
}

# Chain CHAIN ends into the tail of chain DONOR, which ends on the scan
# output of CHAIN, and the rest of DONOR ends on its own scan output.
proc lengthen {chain donor} {
  set block [ord::get_db_block]
  set flops [chain_flops $chain]
  set donor_flops [chain_flops $donor]
  set cut [expr {[llength $flops] + [llength $donor_flops] - $::limit - 1}]
  if {$cut < 1} {
    utl::error FLW 1011 "chains $chain and $donor hold [llength $flops] and [llength $donor_flops] flops, too few to make one of [expr {$::limit + 1}]"
  }
  set end_pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  set donor_end_pin [[$block findInst "scan_out_buffer_$donor"] findITerm A]
  set cut_pin [[lindex $donor_flops $cut] findITerm SI]
  set end_net [$end_pin getNet]
  set donor_end_net [$donor_end_pin getNet]
  set cut_net [$cut_pin getNet]
  foreach pin [list $end_pin $donor_end_pin $cut_pin] {
    $pin disconnect
  }
  $end_pin connect $donor_end_net
  $cut_pin connect $end_net
  $donor_end_pin connect $cut_net
  utl::info FLW 1012 "chain $chain: [llength $flops] flops and [expr {[llength $donor_flops] - $cut}] of chain $donor from [[lindex $donor_flops $cut] getName], [llength [chain_flops $chain]] in all; chain $donor: [llength [chain_flops $donor]]"
}

# registers on the clk tree, through buffers, inverters and clock gates
proc clk_flops {} {
  set flops {}
  set seen {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } elseif {[string match ICG* [$master getName]] || (![$master isBlock] && ![$master isSequential])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

switch $::env(DAMAGE) {
  join {
    lengthen 0 1
    lengthen 22 23
  }
  flops {
    set flops [clk_flops]
    set needed [expr {22 * $limit + 1 - [llength $flops]}]
    if {$needed < 0} {
      set needed 0
    }

    # copies of one clk flop on its leaf, sharing its D
    set model [lindex $flops 0]
    set leaf [[$model findITerm CLK] getNet]
    for {set index 0} {$index < $needed} {incr index} {
      set flop [odb::dbInst_create $block [$model getMaster] "scan_limit_flop_$index"]
      foreach pin {CLK D SE} {
        [$flop findITerm $pin] connect [[$model findITerm $pin] getNet]
      }
      $flop setLocation {*}[$model getLocation]
      $flop setPlacementStatus PLACED
    }
    utl::info FLW 1013 "$needed clk flops added on [$leaf getName] to the [llength $flops] there were, [expr {[llength $flops] + $needed}] in all"
  }
  deep {
    set flop [$block findInst $::env(DAMAGE_FLOP)]
    if {$flop eq "NULL"} {
      utl::error FLW 1015 "no flop $::env(DAMAGE_FLOP)"
    }
    # a register of the ring domain
    set source ""
    set nets [list [[$block findBTerm ring_clk] getNet]]
    set seen {}
    while {$source eq "" && [llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set source $inst
          break
        }
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$source eq ""} {
      utl::error FLW 1016 "no register on the ring_clk tree"
    }
    set net [[$source findITerm QN] getNet]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set index 0} {$index < 6} {incr index} {
      set buffer [odb::dbInst_create $block $master "first_stage_fault_buffer_$index"]
      set next [odb::dbNet_create $block "first_stage_fault_net_$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      set net $next
    }
    set data [$flop findITerm D]
    $data disconnect
    $data connect $net
    utl::info FLW 1017 "[$flop getName] samples [$source getName] through six buffers"
  }
  default {
    utl::error FLW 1014 "unknown damage '$::env(DAMAGE)'"
  }
}

write_db $::env(DAMAGE_TO)
if {[info exists ::env(DAMAGE_NETLIST)]} {
  write_verilog $::env(DAMAGE_NETLIST)
}
