# Damaged copies of a database with spare cells, for the fault tests in
# flow/spares_check.mk, with a netlist when DAMAGE_NETLIST names one. DAMAGE
# is one of:
#   chain  spare_g00_sdfh joins the scan chain link nearest to it
#   cells  the chain fault, and one spare each moved, resized, removed,
#          unfixed, given an output net and left without dont_touch
#   drop   every xor2 spare but spare_g00_xor2 removed
#   none   an unchanged copy

read_db $::env(DAMAGE_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

# The spare and its tie net lose dont_touch, since no pin may join or leave
# a dont_touch net.
proc spare {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "no spare $name in $::env(DAMAGE_FROM)"
  }
  $inst setDoNotTouch 0
  [[[$block findInst [regsub {_[a-z0-9]+$} $name _tie]] findITerm L] getNet] setDoNotTouch 0
  return $inst
}

# registers of ring_clk, whose chains are left alone
proc ring_flops {} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm ring_clk] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set flops [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc on_chain {name} {
  set block [ord::get_db_block]
  set flop [spare $name]

  # nearest clk chain link from one scan flop's QN to the next one's SI
  set ring [ring_flops]
  lassign [center $flop] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[dict exists $ring [$inst getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [center $inst] link_x link_y
      set distance [expr {abs($link_x - $x) + abs($link_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $iterm]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1002 "no scan link found"
  }
  lassign $best distance link next_si

  set si [$flop findITerm SI]
  $si disconnect
  $si connect $link
  set qn_net [odb::dbNet_create $block "${name}_damaged_link"]
  [$flop findITerm QN] connect $qn_net
  $next_si disconnect
  $next_si connect $qn_net
  utl::info FLW 1003 "$name put between [[[$link getFirstOutput] getInst] getName] and [[$next_si getInst] getName]"
}

switch $::env(DAMAGE) {
  chain {
    on_chain spare_g00_sdfh
  }
  cells {
    on_chain spare_g00_sdfh
    set inst [spare spare_g01_nand2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
    [spare spare_g01_inv] swapMaster [$db findMaster INVx2_ASAP7_75t_L]
    odb::dbInst_destroy [spare spare_g02_buf]
    [spare spare_g03_or2] setPlacementStatus PLACED
    set inst [spare spare_g04_and2]
    [$inst findITerm Y] connect [odb::dbNet_create $block spare_g04_and2_damaged_output]
  }
  drop {
    foreach inst [$block getInsts] {
      if {[regexp {^spare_g[0-9]+_xor2$} [$inst getName]] && [$inst getName] ne "spare_g00_xor2"} {
        odb::dbInst_destroy [spare [$inst getName]]
      }
    }
  }
  none {
  }
  default {
    utl::error FLW 1004 "unknown damage '$::env(DAMAGE)'"
  }
}

# dont_touch back on, but for spare_g05_xor2 in the cells copy
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_tie$} [$inst getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
  if {[regexp {^spare_g[0-9]+_} [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
if {$::env(DAMAGE) eq "cells"} {
  [spare spare_g05_xor2] setDoNotTouch 0
  [[[$block findInst spare_g05_tie] findITerm L] getNet] setDoNotTouch 1
}
write_db $::env(DAMAGE_TO)
if {[info exists ::env(DAMAGE_NETLIST)]} {
  write_verilog $::env(DAMAGE_NETLIST)
}
