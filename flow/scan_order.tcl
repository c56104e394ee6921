# Scan chains 0 to 21 ordered on the clock tree
#
# The chains were stitched by location before the tree existed, so neighbours
# on a chain often sat on different leaf buffers, and their skew made hold
# repair put delay cells on the link. Here the clk registers are listed leaf
# by leaf in the tree's depth-first order, so that consecutive leaves are
# siblings, and cut again into 22 chains of equal length. A link then
# crosses leaves only where a leaf ends. Chains 22 and 23 (ring_clk) stay as
# they are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set main_chains 22

source $::env(CDEC_ROOT)/flow/spare_chains.tcl
set on_chains [spares_on_chains]
if {[llength $on_chains]} {
  utl::error FLW 995 "spare flops on a scan chain: [lrange $on_chains 0 4]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# leaves in depth-first order
# Children are taken west to east and south to north. A leaf is a net with
# scan flops on it, and its flops are listed with it.
set ::leaves {}
set ::visited {}
proc visit {net} {
  if {[dict exists $::visited [$net getId]]} return
  dict set ::visited [$net getId] 1
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name]} {
      if {$pin eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[string match ICG* $master_name]} {
      if {$pin eq "CLK"} {
        lappend children [list {*}[center $inst] [[$inst findITerm GCLK] getNet]]
      }
    } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
      foreach output [output_nets $inst] {
        lappend children [list {*}[center $inst] $output]
      }
    }
  }
  if {[llength $flops]} {
    lappend ::leaves [list $net $flops]
  }
  foreach child [lsort -integer -index 1 [lsort -integer -index 0 $children]] {
    visit [lindex $child 2]
  }
}
visit [[$block findBTerm clk] getNet]
set leaves $::leaves

# flops within a leaf, nearest first from where the chain stands
set ordered {}
set here [list 0 0]
foreach leaf $leaves {
  set flops [lindex $leaf 1]
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [center [lindex $flops $index]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered $flop
    set here [center $flop]
  }
}

# The flops must be exactly those on chains 0 to 21 now.
set on_chains {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    utl::error FLW 970 "no scan output buffer for chain $chain"
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  dict set on_chains [$inst getName] 1
}
foreach flop $ordered {
  dict unset on_chains [$flop getName]
}

# the first flop of each chain, behind the scan input and its buffers
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set seen {}
  while {![dict exists $seen [$net getId]]} {
    dict set seen [$net getId] 1
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $net $iterm]
      }
      set outputs [output_nets $inst]
      if {[llength $outputs] == 1} {
        set next [lindex $outputs 0]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  utl::error FLW 971 "no first flop found behind scan_in\[$chain\]"
}

# Only the ring chains' flops may be left over, and they keep their links.
set ring_flops 0
foreach ring_chain {22 23} {
  set iterm [lindex [chain_head $ring_chain] 1]
  while {$iterm ne ""} {
    set flop [$iterm getInst]
    dict unset on_chains [$flop getName]
    incr ring_flops
    set iterm ""
    set net [[$flop findITerm QN] getNet]
    set seen {}
    while {$net ne "NULL" && $iterm eq "" && ![dict exists $seen [$net getId]]} {
      dict set seen [$net getId] 1
      set next "NULL"
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
          set iterm $load
          break
        }
        set outputs [output_nets $inst]
        if {[llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set next [lindex $outputs 0]
        }
      }
      set net $next
    }
  }
}
if {[dict size $on_chains]} {
  utl::error FLW 972 "[dict size $on_chains] scan flops are on neither the clk tree nor chains 22 and 23, first [lindex [dict keys $on_chains] 0]"
}

# heads, and the nets into the scan output buffers
set heads {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
  lappend heads [lindex [chain_head $chain] 0]
}

# A synchronizer's first stage samples the ring domain or a reset pin; no
# chain may end on one. The whole cone of D is followed, since placement
# buffers can put any number of cells in front of it.
proc first_stage {flop} {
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
        if {[dict exists $::ring_names [$driver getName]]} {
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
set ::ring_names {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set ::ring_names [$inst getName] 1
  }
}
foreach flop $ordered {
  dict unset ::ring_names [$flop getName]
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

# unstitch
# Buffers that repair put on the old links are removed once they drive
# nothing. The nets behind the scan inputs stay with their buffers.
set kept_nets {}
foreach net $heads {
  dict set kept_nets [$net getId] 1
}
set old_nets {}
foreach flop $ordered {
  set si [$flop findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend old_nets [$si getNet]
  }
  $si disconnect
}
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  lappend old_nets [$pin getNet]
  $pin disconnect
}
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[$net isSpecial] || [dict exists $kept_nets [$net getId]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_out_buffer_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# stitch, at most 215 flops a chain (specification, Clocks, resets and modes)
set chain_limit 215
set length [expr {([llength $ordered] + $main_chains - 1) / $main_chains}]
if {$length > $chain_limit} {
  utl::error FLW 983 "[llength $ordered] clk flops need chains of $length, more than $chain_limit"
}
set crossings 0
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set flops [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set end [expr {[llength $flops] - 1}]
  set candidate $end
  while {$candidate >= 0 && [first_stage [lindex $flops $candidate]]} {
    incr candidate -1
  }
  if {$candidate < 0} {
    utl::error FLW 973 "chain $chain holds only synchronizer first stages"
  }
  set last [lindex $flops $candidate]
  set flops [lreplace $flops $candidate $candidate [lindex $flops $end]]
  set flops [lreplace $flops $end $end $last]

  [[lindex $flops 0] findITerm SI] connect [lindex $heads $chain]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [lindex $flops [expr {$index - 1}]]
    set flop [lindex $flops $index]
    [$flop findITerm SI] connect [driven_net $previous QN]
    if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr crossings
    }
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [driven_net $last QN]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 974 [format "clk scan chains ordered on %d leaves: %d flops, %d per chain, %d links across leaves, %d old link buffers removed; chains 22 and 23 keep %d flops" \
  [llength $leaves] [llength $ordered] $length $crossings $removed $ring_flops]
