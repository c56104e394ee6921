# Floorplan and scan targets on a placed or routed database (make check-floorplan)
#
# Needs PLACED_ODB, FLOORPLAN_ODB (the database right after the floorplan
# step), MIN_ROUTING_LAYER and MAX_ROUTING_LAYER in the environment.

set failures 0
proc verdict {ok target detail} {
  global failures
  if {$ok} {
    puts "PASS $target: $detail"
  } else {
    puts "FAIL $target: $detail"
    incr failures
  }
}

foreach name {PLACED_ODB FLOORPLAN_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# utilization at the floorplan: cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
# The 52% is the starting utilization: at RTL freeze it fixed the outline from
# the synthesized area, and from then on the frozen outline is the target (the
# die area and aspect below, and the sign-off's die-area goal). Later netlists
# move the figure, which is printed and not judged.
puts [format "NOTE utilization: %.1f%% at the floorplan of the frozen outline (52%% at RTL freeze)" $utilization]
odb::dbDatabase_destroy $floorplan_db

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# outline: the one frozen at RTL freeze, 201.042 x 133.920 um, within the
# specification's die area (26,900 to 26,925 um2) and aspect (1.495 to 1.505)
set ratio [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
verdict [expr {abs($ratio - 1.5) <= 0.005 && $die_area >= 26900.0 && $die_area <= 26925.0}] outline \
  [format "die %.3f x %.3f um, %.1f um2, %.4f:1; frozen 201.042 x 133.920 wanted" $die_width $die_height $die_area $ratio]

# macros: counts, facing pairs across a channel with a soft blockage
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected {fakeram_256x64 8 fakeregfile_64x64 2 fakeram7_128x64 2 fakeram7_256x32 2}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set count_ok 1
dict for {master count} $expected {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
    set count_ok 0
  }
}
verdict [expr {$count_ok && [llength $macros] == 14}] macros "found $counts"

# The kit macros have their pins on the west edge of the LEF, so R0 faces
# west and MY faces east.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}

set unpaired {}
set unblocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set partner ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box yMax] != [$box yMax]} continue
    if {$side eq "east" && [pin_side $other] eq "west"} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {$side eq "west" && [pin_side $other] eq "east"} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$gap >= 4 * $dbu && $gap <= 8 * $dbu} {
      set partner $other
      set channel_left [expr {$side eq "east" ? [$box xMax] : [$other_box xMax]}]
      set channel_right [expr {$side eq "east" ? [$other_box xMin] : [$box xMin]}]
    }
  }
  if {$partner eq ""} {
    lappend unpaired [$inst getName]
    continue
  }
  set covered 0
  foreach region $soft {
    if {[$region xMin] <= $channel_left && [$region xMax] >= $channel_right
        && [$region yMin] <= [$box yMin] && [$region yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$inst getName]
  }
}
verdict [expr {![llength $unpaired]}] orientation "macros without a facing partner 4 to 8 um away: [llength $unpaired] $unpaired"
verdict [expr {![llength $unblocked]}] keep-outs "pin channels without a soft blockage: [llength $unblocked] $unblocked"

# hard keep-out: no row within 1 um of a macro
set halo [expr {1 * $dbu}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo + 1 && [$row_box xMin] < [$box xMax] + $halo - 1
        && [$row_box yMax] > [$box yMin] - $halo + 1 && [$row_box yMin] < [$box yMax] + $halo - 1} {
      lappend crowded [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $crowded]}] halos "macros with rows inside a 1 um halo: [llength $crowded] $crowded"

# room for the ring domain's hold cells: a soft blockage by the south edge in
# the west half
set room 0
foreach region $soft {
  if {[$region yMin] <= [[$block getCoreArea] yMin] && [$region xMax] <= [$die xMax] / 2} {
    set room 1
  }
}
verdict $room ring-room "soft blockage for hold cells by the ring pins: [expr {$room ? "present" : "missing"}]"

# pin sides: edge and the span along it, as fractions of the die
set sides {
  {tile_*}          north 0.0 0.5
  {cdf_in_* cdf_out_*} north 0.5 1.0
  {cmd_*}           west  0.25 0.75
  {coef_*}          east  0.0 1.0
  {ring_*}          south 0.0 0.5
  {clk rst_n}       south 0.45 0.55
  {scan_*}          south 0.5 1.0
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns edge from to} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $from $to]
        break
      }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} {
    lappend misplaced "$name (no side)"
    continue
  }
  lassign $rule edge from to
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu / $die_width}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu / $die_height}]
  switch $edge {
    north { set ok [expr {[$box yMax] >= [$die yMax] - $dbu && $x >= $from && $x <= $to}] }
    south { set ok [expr {[$box yMin] <= [$die yMin] + $dbu && $x >= $from && $x <= $to}] }
    west  { set ok [expr {[$box xMin] <= [$die xMin] + $dbu && $y >= $from && $y <= $to}] }
    east  { set ok [expr {[$box xMax] >= [$die xMax] - $dbu && $y >= $from && $y <= $to}] }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict [expr {![llength $misplaced]}] pins "pins off their edge or span: [llength $misplaced] [lrange $misplaced 0 9]"

# routing layers: signals on M2 to M7, M8 and M9 for the supplies only
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set min_level [[$tech findLayer M2] getRoutingLevel]
set max_level [[$tech findLayer M7] getRoutingLevel]
set stray {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && ($level < $min_level || $level > $max_level)} {
        lappend stray "[$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {$supply && $level < [[$tech findLayer M8] getRoutingLevel]} {
        lappend stray "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set path_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    lappend stray "[$net getName] has special wires"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  # A path stays on its layer until a via, so paths and vias give every layer.
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_opcodes} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $max_level} {
      lappend stray "[$net getName] routed on [$layer getName]"
      break
    }
  }
}
verdict [expr {$layers_ok && ![llength $stray]}] layers \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER); stray shapes [llength $stray] [lrange $stray 0 4]"

# reserved M7 tracks: every third track, from the first at the west edge,
# blocked over the full height, and no supply metal on one
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]
  }
}
set missing 0
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set track [lindex $tracks $index]
  lappend reserved $track
  if {![dict exists $blocked $track] || [dict get $blocked $track] < [$m7 getWidth]} {
    incr missing
  }
}
set first [lindex $tracks 0]
set spacing [expr {3 * ([lindex $tracks 1] - $first)}]
set touched 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$m7 ni $layers} continue
      # the first reserved track at or east of the box's west edge, less a wire width
      set reach [expr {[$box xMin] - [$m7 getWidth] - $first}]
      set track [expr {$first + int(ceil(double($reach) / $spacing)) * $spacing}]
      if {$track < [$box xMax] + [$m7 getWidth]} {
        incr touched
      }
    }
  }
}
set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
verdict [expr {!$missing && !$touched && $pitch == [$m7 getPitchX] / double($dbu)}] m7-tracks \
  [format "pitch %.3f um, %d reserved tracks %.3f um apart, %d without a full-height blockage, %d supply shapes on them" \
    $pitch [llength $reserved] [expr {3 * $pitch}] $missing $touched]

# scan chains
proc clock_domain {port} {
  set flops {}
  set seen {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
        dict set flops [$inst getName] 1
      } elseif {![$master isSequential] || [string match ICG* [$master getName]]} {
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
set main [clock_domain clk]
set ring [clock_domain ring_clk]

# A first stage samples the other domain or a reset pin through logic. The
# walk covers the whole combinational cone of D, since placement buffers can
# put any number of cells between a crossing and its first stage.
proc first_stage {inst other} {
  set nets [list [[$inst findITerm D] getNet]]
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
        if {[dict exists $other [$driver getName]]} {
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

# Next scan input fed by a net, through repair buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# at most 215 flops a chain, ring chains included (specification, Clocks,
# resets and modes)
set chain_limit 215
set chain_errors {}
set chained {}
set longest 0
for {set chain 0} {$chain < 24} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$port getNet]]
  set length 0
  set domain [expr {$chain >= 22 ? $ring : $main}]
  set other [expr {$chain >= 22 ? $main : $ring}]
  set last ""
  while {1} {
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_errors "chain $chain branches or breaks after $length flops"
      break
    }
    if {[llength $ports]} {
      if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends on [lindex $ports 0 1]"
      }
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict exists $chained [$flop getName]]} {
      lappend chain_errors "chain $chain loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    if {![dict exists $domain [$flop getName]]} {
      lappend chain_errors "chain $chain holds [$flop getName] of another clock"
    }
    incr length
    set last $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {$last ne "" && [first_stage $last $other]} {
    lappend chain_errors "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  if {$length > $chain_limit} {
    lappend chain_errors "chain $chain holds $length flops, more than $chain_limit"
  }
  set longest [expr {max($longest, $length)}]
}
set flops [expr {[dict size $main] + [dict size $ring]}]
if {[dict size $chained] != $flops} {
  lappend chain_errors "[expr {$flops - [dict size $chained]}] scan flops on no chain"
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  lappend chain_errors "$plain flops without scan"
}
verdict [expr {![llength $chain_errors]}] scan \
  "24 chains, $flops flops, longest $longest of at most $chain_limit; [llength $chain_errors] faults [lrange $chain_errors 0 4]"

puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
