# Scan chains, stitched by location after global placement
#
# Chains 0 to 21 hold the clk registers and chains 22 and 23 the ring_clk
# registers, so no chain needs a lockup latch. No chain holds more than 215
# flops (specification, Clocks, resets and modes). The scan flops have
# only QN, so each link inverts. No chain ends on a synchronizer's first
# stage, because the scan output would then carry a metastable value. The clk
# chains are ordered again on the clock tree (scan_order.tcl).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Registers reached from a clock port through buffers, inverters and clock gates.
proc clock_domain {port} {
  set flops {}
  set visited {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![$master isBlock] && ![$master isSequential]} {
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

# A first stage samples a register of the other domain or a reset pin in the
# cone of its D input. The whole cone is followed, since placement buffers
# can put any number of cells between a crossing and its first stage.
proc first_stage {flop other_domain} {
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n ring_rst_n}} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $other_domain [$driver getName]]} {
          return 1
        }
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Serpentine order over bands of the core, so that links stay short.
proc by_location {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc driven_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set block [ord::get_db_block]

  # The scan input reaches its first flop through a buffer of its own beside
  # the pin, since the flow's port buffers go in before the chains exist.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $head
  [[lindex $flops 0] findITerm SI] connect $head
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  for {set index 1} {$index < [llength $flops]} {incr index} {
    [[lindex $flops $index] findITerm SI] connect [driven_net [lindex $flops [expr {$index - 1}]] QN]
  }

  # The RTL ties the scan output low: drop the tie and drive the port from
  # the last flop through a buffer of its own.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set last [lindex $flops end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [driven_net $last QN]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

source $::env(CDEC_ROOT)/flow/spare_chains.tcl
set on_chains [spares_on_chains]
if {[llength $on_chains]} {
  utl::error FLW 994 "spare flops on a scan chain: [lrange $on_chains 0 4]"
}

set main [clock_domain clk]
set ring [clock_domain ring_clk]
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr all_scan
  }
}
if {[llength $main] + [llength $ring] != $all_scan} {
  utl::error FLW 950 "[expr {$all_scan - [llength $main] - [llength $ring]}] scan flops are on neither clock"
}

set main_names {}
foreach flop $main {
  dict set main_names [$flop getName] 1
}
set ring_names {}
foreach flop $ring {
  dict set ring_names [$flop getName] 1
}

set main_chains 22
set chain_limit 215
set length [expr {([llength $main] + $main_chains - 1) / $main_chains}]

set band [expr {10 * $dbu}]
set ordered [by_location $main $band]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set flops [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set chains($chain) $flops
}

# The ring chains link each falling-edge register (SDFL) to the rising-edge
# register that copies it, and that one to the next pair, so that every link
# runs between opposite edges of ring_clk. The pairs are split between chains
# 22 and 23 so that both are about as long, and the rising-edge registers
# with no partner, the synchronizers, close chain 23. A register's copy is
# found through any number of buffers, inverters and hold cells.
proc partner_of {flop} {
  set net [[$flop findITerm QN] getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getId]]} {
    dict set seen [$net getId] 1
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set falling {}
set rising {}
foreach flop $ring {
  if {[string match SDFL* [[$flop getMaster] getName]]} {
    lappend falling $flop
  } else {
    lappend rising $flop
  }
}
set paired {}
set ring_order {}
foreach flop [by_location $falling $band] {
  set partner [partner_of $flop]
  if {$partner eq "" || [dict exists $paired [$partner getName]]} {
    utl::error FLW 954 "falling-edge register [$flop getName] has no rising-edge copy of its own"
  }
  dict set paired [$partner getName] 1
  lappend ring_order $flop $partner
}
set unpaired {}
foreach flop $rising {
  if {![dict exists $paired [$flop getName]]} {
    lappend unpaired $flop
  }
}
set ring_flops [concat $ring_order [by_location $unpaired $band]]
set first_pairs [expr {([llength $ring_flops] + 3) / 4}]
set chains(22) [lrange $ring_flops 0 [expr {2 * $first_pairs - 1}]]
set chains(23) [lrange $ring_flops [expr {2 * $first_pairs}] end]
utl::info FLW 955 "scan chains 22 and 23: [llength $falling] register pairs, $first_pairs of them on chain 22, [llength $unpaired] rising-edge registers at the end of chain 23"

for {set chain 0} {$chain <= 23} {incr chain} {
  if {[llength $chains($chain)] > $chain_limit} {
    utl::error FLW 951 "scan chain $chain would hold [llength $chains($chain)] flops, more than $chain_limit"
  }
}

for {set chain 0} {$chain <= 23} {incr chain} {
  set flops $chains($chain)
  set other [expr {$chain >= $main_chains ? $main_names : $ring_names}]
  # the nearest flop that is no first stage takes the end
  set end [expr {[llength $flops] - 1}]
  set candidate $end
  while {$candidate >= 0 && [first_stage [lindex $flops $candidate] $other]} {
    incr candidate -1
  }
  if {$candidate < 0} {
    utl::error FLW 952 "chain $chain holds only synchronizer first stages"
  }
  set flops [lreplace $flops $candidate $candidate [lindex $flops $end]]
  set flops [lreplace $flops $end $end [lindex $chains($chain) $candidate]]
  stitch $chain $flops
  utl::info FLW 953 "scan chain $chain: [llength $flops] flops, ends on [[lindex $flops end] getName]"
}
