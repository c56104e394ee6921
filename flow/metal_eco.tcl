# Metal-only ECO: edits from a list mapped onto free spare cells of a routed database

source $::env(SCRIPTS_DIR)/util.tcl
set started [clock seconds]
set_thread_count 4

# spare kinds and their masters
set spare_masters {
  nand2 NAND2x1_ASAP7_75t_L  nor2 NOR2x1_ASAP7_75t_L  and2 AND2x2_ASAP7_75t_L  or2 OR2x2_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L  oa21 OA21x2_ASAP7_75t_L  xor2 XOR2x1_ASAP7_75t_L  inv INVx1_ASAP7_75t_L
  inv4 INVx4_ASAP7_75t_L  buf BUFx2_ASAP7_75t_L  buf6 BUFx6f_ASAP7_75t_L
  sdfh SDFHx1_ASAP7_75t_L  sdfl SDFLx1_ASAP7_75t_L
}
set flop_kinds {sdfh sdfl}

# edit list
# Every line is read and checked before the database is opened, so that an
# edit that would change the base layers stops the stage with nothing done.
set edits_file $::env(METAL_EDITS)
if {![file readable $edits_file]} {
  utl::error FLW 942 "no edit list $edits_file"
}
set channel [open $edits_file]
set lines [split [read $channel] \n]
close $channel

set edits {}
set labels {}
set number 0
foreach line $lines {
  incr number
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $fields]} continue
  set where "[file tail $edits_file] line $number"
  set keyword [lindex $fields 0]
  switch -- $keyword {
    gate -
    flop {
      lassign $fields keyword label kind
      if {$label eq "" || $kind eq ""} {
        utl::error FLW 943 "$where: a $keyword edit needs a name and a kind"
      }
      if {$label in $labels} {
        utl::error FLW 943 "$where: the name $label is used twice"
      }
      lappend labels $label
      set is_flop [expr {$kind in $flop_kinds}]
      if {![dict exists $spare_masters $kind] || $is_flop != ($keyword eq "flop")} {
        utl::error FLW 944 "$where: $kind is not a spare kind of a $keyword edit"
      }
      set rest [lrange $fields 3 end]
      set clock_net ""
      if {$keyword eq "flop"} {
        set rest [lassign $rest clock_net]
      }
      set pins [dict create]
      foreach field $rest {
        if {![regexp {^([^=]+)=(.+)$} $field -> pin net]} {
          utl::error FLW 943 "$where: '$field' is not PIN=NET"
        }
        if {[dict exists $pins $pin]} {
          utl::error FLW 943 "$where: pin $pin is named twice"
        }
        dict set pins $pin $net
      }
      if {$keyword eq "flop" && ($clock_net eq "" || [lsort [dict keys $pins]] ne {D QN after})} {
        utl::error FLW 943 "$where: a flop edit is 'flop NAME KIND CLOCKNET D=NET QN=NET after=INSTANCE'"
      }
      lappend edits [dict create type $keyword line $where label $label kind $kind pins $pins clock $clock_net]
    }
    pin {
      if {[llength $fields] != 4} {
        utl::error FLW 943 "$where: a pin edit is 'pin INSTANCE PIN NET'"
      }
      lassign $fields keyword instance pin net
      lappend edits [dict create type pin line $where instance $instance pin $pin net $net]
    }
    default {
      utl::error FLW 945 "$where: '$keyword' is not a metal-only edit and would change the base layers.\
        Only gate, flop and pin edits, which use free spares and move pins between nets, are allowed"
    }
  }
}
if {![llength $edits]} {
  utl::error FLW 943 "$edits_file holds no edit"
}

# database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)

proc microns {value} {
  return [format "%.1f" [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_driver {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

# every instance as it stands, fill included
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set states_before [instance_states]

# free spares
# A spare is free while its output has no net and its inputs all sit on its
# group's tie net.
set free_spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} continue
  if {$kind eq "tie" || ![dict exists $spare_masters $kind]} continue
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    utl::error FLW 946 "spare [$inst getName] is a [[$inst getMaster] getName], not a [dict get $spare_masters $kind]"
  }
  incr spare_count
  set free 1
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[is_driver $iterm]} {
      if {$net ne "NULL"} {
        set free 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${group}_low"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $kind [list $inst [centre $inst]]
  }
}
if {!$spare_count} {
  utl::error FLW 946 "[file tail $::env(METAL_START)] holds no spare cells"
}

# functional cells, for the spare distance bound
set functional {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || [regexp {^(TIE|DECAP|FILL|TAP)} [$master getName]]} continue
  lappend functional [centre $inst]
}

# A spare keeps the bound when every cell within the bound of it has another
# free spare of its kind within the bound.
proc keeps_bound {spare others} {
  foreach cell $::functional {
    if {[distance $cell $spare] > $::limit} continue
    set covered 0
    foreach other $others {
      if {[distance $cell [lindex $other 1]] <= $::limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# checks against the database
# Nets keep a model of their drivers through the edits, so that a net left
# with two drivers or none is found before anything changes.
set limit [expr {round($::env(METAL_SPARE_DISTANCE) * $dbu)}]
set drivers [dict create]

proc net_drivers {net_name} {
  global drivers block
  if {![dict exists $drivers $net_name]} {
    set list {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[is_driver $iterm]} {
          lappend list [iterm_name $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend list "port [$bterm getName]"
        }
      }
    }
    dict set drivers $net_name $list
  }
  return [dict get $drivers $net_name]
}

proc add_driver {net_name driver} {
  global drivers
  net_drivers $net_name
  dict lappend drivers $net_name $driver
}

proc remove_driver {net_name driver} {
  global drivers
  set list [net_drivers $net_name]
  set index [lsearch -exact $list $driver]
  dict set drivers $net_name [lreplace $list $index $index]
}

# Cells on the nets that an edit joins, for its place. A new net counts
# the spares of earlier edits and the cells whose pins the list moves onto
# it. The scan-enable net spans the block and is left out.
set cells_on [dict create]
foreach edit $edits {
  if {[dict get $edit type] eq "pin"} {
    set inst [$block findInst [dict get $edit instance]]
    if {$inst ne "NULL"} {
      dict lappend cells_on [dict get $edit net] $inst
    }
  }
}

proc net_cells {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set cells [expr {[dict exists $::cells_on $net_name] ? [dict get $::cells_on $net_name] : {}}]
  if {$net ne "NULL" && ![$net isSpecial]} {
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

set plan {}
foreach edit $edits {
  set where [dict get $edit line]
  if {[dict get $edit type] eq "pin"} {
    set inst [$block findInst [dict get $edit instance]]
    if {$inst eq "NULL"} {
      utl::error FLW 947 "$where: no instance [dict get $edit instance]"
    }
    if {[string match spare_g* [$inst getName]]} {
      utl::error FLW 947 "$where: [$inst getName] is a spare, which only a gate or flop edit may use"
    }
    set iterm [$inst findITerm [dict get $edit pin]]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      utl::error FLW 947 "$where: [$inst getName] has no signal pin [dict get $edit pin]"
    }
    set old [$iterm getNet]
    if {[is_driver $iterm]} {
      if {$old ne "NULL"} {
        remove_driver [$old getName] [iterm_name $iterm]
      }
      add_driver [dict get $edit net] [iterm_name $iterm]
    }
    dict set edit iterm $iterm
    net_drivers [dict get $edit net]
    lappend plan $edit
    continue
  }

  set kind [dict get $edit kind]
  set master [$db findMaster [dict get $spare_masters $kind]]
  set pins [dict get $edit pins]
  set cells {}
  if {[dict get $edit type] eq "flop"} {
    set after [$block findInst [dict get $pins after]]
    if {$after eq "NULL" || [$after findITerm SI] eq "NULL"} {
      utl::error FLW 948 "$where: after=[dict get $pins after] is not a scan flop"
    }
    set clock [[$after findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ne [dict get $edit clock]} {
      utl::error FLW 948 "$where: [$after getName] is not clocked from [dict get $edit clock]"
    }
    set link_net [[$after findITerm QN] getNet]
    set scan_enable [[$after findITerm SE] getNet]
    if {$link_net eq "NULL" || $scan_enable eq "NULL"} {
      utl::error FLW 948 "$where: [$after getName] has no scan link or scan enable"
    }

    # The chain's next link is the SI pin on the QN net of after=, or the
    # input of the buffers or hold delay cells that lead to one. That pin
    # moves to the new flop's QN net, with any delay cells behind it kept.
    set link ""
    foreach load [$link_net getITerms] {
      set trace $load
      set seen {}
      while {$trace ne "" && ![dict exists $seen [[$trace getInst] getName]]} {
        if {[[$trace getMTerm] getName] eq "SI"} {
          set link $load
          break
        }
        set cell [$trace getInst]
        dict set seen [$cell getName] 1
        set outputs {}
        foreach iterm [signal_iterms $cell] {
          if {[is_driver $iterm]} {
            lappend outputs $iterm
          }
        }
        set trace ""
        if {[llength [signal_iterms $cell]] == 2 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          set next [[[lindex $outputs 0] getNet] getITerms]
          foreach candidate $next {
            if {![is_driver $candidate]} {
              set trace $candidate
              break
            }
          }
        }
      }
      if {$link ne ""} break
    }
    if {$link eq ""} {
      utl::error FLW 948 "$where: no scan link follows [$after getName], so the new flop has no place in its chain"
    }
    dict set pins CLK [dict get $edit clock]
    dict set pins SI [$link_net getName]
    dict set pins SE [$scan_enable getName]
    dict unset pins after
    dict set edit after $after
    dict set edit link $link
    foreach net_name [list [dict get $pins D] [dict get $pins QN] [$link_net getName] [dict get $edit clock]] {
      lappend cells {*}[net_cells $net_name]
    }
  } else {
    foreach {pin net_name} $pins {
      lappend cells {*}[net_cells $net_name]
    }
  }

  # pins of the master, each named once
  set master_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend master_pins [$mterm getName]
    if {![dict exists $pins [$mterm getName]]} {
      utl::error FLW 949 "$where: no net for pin [$mterm getName] of $kind ([$master getName])"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      add_driver [dict get $pins [$mterm getName]] "$kind [dict get $edit label]"
    }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $master_pins} {
      utl::error FLW 949 "$where: $kind ([$master getName]) has no pin $pin"
    }
  }
  if {![llength $cells]} {
    utl::error FLW 996 "$where: [dict get $edit label] joins no placed cell, so it has no place"
  }

  # nearest free spare of the kind
  set x 0
  set y 0
  foreach cell $cells {
    lassign [centre $cell] cx cy
    incr x $cx
    incr y $cy
  }
  set target [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  # Of the free spares within the bound, the nearest one whose use leaves
  # every cell a free spare of the kind within the bound is taken, else the
  # nearest one, and the report says that the bound is lost.
  set best ""
  set nearest ""
  set candidates [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}]
  set ranked {}
  foreach candidate $candidates {
    lappend ranked [list [distance [lindex $candidate 1] $target] $candidate]
  }
  set ranked [lsort -integer -index 0 $ranked]
  if {[llength $ranked]} {
    lassign [lindex $ranked 0] nearest best
  }
  dict set edit bound kept
  if {$best ne "" && $nearest <= $limit} {
    dict set edit bound lost
    foreach entry $ranked {
      lassign $entry gap candidate
      if {$gap > $limit} break
      if {[keeps_bound [lindex $candidate 1] [lsearch -all -inline -not -exact $candidates $candidate]]} {
        set nearest $gap
        set best $candidate
        dict set edit bound kept
        break
      }
    }
  }
  if {$best eq "" || $nearest > $limit} {
    set seen [expr {$nearest eq "" ? "none is free" : "the nearest free one is [microns $nearest] um away"}]
    utl::error FLW 997 "$where: no free $kind spare within $::env(METAL_SPARE_DISTANCE) um of\
      ([microns [lindex $target 0]], [microns [lindex $target 1]]) for [dict get $edit label], $seen"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact $candidates $best]
  dict set edit spare [lindex $best 0]
  dict set edit gap $nearest
  dict set edit pins $pins
  foreach net_name [dict values $pins] {
    net_drivers $net_name
    if {[$block findNet $net_name] eq "NULL"} {
      dict lappend cells_on $net_name [lindex $best 0]
    }
  }
  lappend plan $edit
}

dict for {net_name list} $drivers {
  set net [$block findNet $net_name]
  if {[llength $list] > 1} {
    utl::error FLW 998 "the edits leave $net_name with [llength $list] drivers: [join $list {, }]"
  }
  if {![llength $list] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    utl::error FLW 998 "the edits leave $net_name without a driver"
  }
}

# timing before the edits
set spef_dir [expr {[info exists ::env(METAL_SPEF_DIR)] ? $::env(METAL_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach {corner tag} {slow SS fast FF} {
    if {![file readable $spef_dir/$tag.spef]} {
      utl::error FLW 999 "no $tag.spef in $spef_dir"
    }
    read_spef -corner $corner $spef_dir/$tag.spef
  }
  set parasitics_before "sign-off SPEF from $spef_dir"
} else {
  estimate_parasitics -global_routing
  set parasitics_before "estimated from the global route"
}
set ::clock_tree_built 1
read_sdc $::env(CDEC_ROOT)/constraints/cdec_flow.sdc
set_propagated_clock [all_clocks]

proc worst_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    }
  }
  return $figures
}
set slacks_before [worst_slacks]

# edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_or_create_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Spare logic cells and tie nets are dont_touch, which odb enforces on
# every connection. A used spare becomes an ordinary cell, and its tie net
# is released only while it loses the spare's pins.
set report_edits {}
set used_spares {}
foreach edit $plan {
  if {[dict get $edit type] eq "pin"} {
    set iterm [dict get $edit iterm]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    set net [find_or_create_net [dict get $edit net]]
    $iterm connect $net
    touch $net
    lappend report_edits [list [dict get $edit line] "pin [iterm_name $iterm]" \
      "[expr {$old eq "NULL" ? "unconnected" : [$old getName]}] to [$net getName]"]
    continue
  }
  set spare [dict get $edit spare]
  lappend used_spares $spare
  regexp {^(spare_g[0-9]+)_} [$spare getName] -> group
  set tie [$block findNet ${group}_low]
  $tie setDoNotTouch 0
  $spare setDoNotTouch 0
  touch $tie
  foreach iterm [signal_iterms $spare] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set net [find_or_create_net [dict get [dict get $edit pins] [[$iterm getMTerm] getName]]]
    $iterm connect $net
    touch $net
  }
  $tie setDoNotTouch 1
  set note "[$spare getName], [microns [dict get $edit gap]] um from the centroid of its cells"
  if {[dict get $edit bound] eq "lost"} {
    append note ", the last free [dict get $edit kind] within the bound of some cells"
  }
  if {[dict get $edit type] eq "flop"} {
    set link [dict get $edit link]
    touch [$link getNet]
    $link disconnect
    set qn_net [[$spare findITerm QN] getNet]
    $link connect $qn_net
    set leaf [[$spare findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    set leaf_note "no leaf driver"
    if {$driver ne "NULL"} {
      set leaf_note "[microns [distance [centre $spare] [centre [$driver getInst]]]] um from the leaf driver [[$driver getInst] getName]"
    }
    append note ", $leaf_note, scan link [iterm_name $link] moved to [$qn_net getName],\
      so the chain gains one flop and one inversion after [[dict get $edit after] getName]"
  }
  utl::info FLW 934 "[dict get $edit label] on $note"
  lappend report_edits [list [dict get $edit line] "[dict get $edit type] [dict get $edit label] ([dict get $edit kind])" $note]
}

# wires of the touched nets, and of the nets named for rip-up
# Other nets' wires can lie over a spare's pins: the spares were placed with
# only their tie nets, and the router reaches an unused output through
# nothing. Nets with M1 or M2 shapes over a used spare's pins, and any that
# an earlier attempt found in the way (METAL_RIPUP), are routed again.
proc wire_hits {wire boxes layers} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $layers} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Nets whose wires cross one of the boxes on the given layers; guides
# narrow the search.
proc nets_over {boxes layers} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set near 0
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$area xMax] >= $x0 && [$area xMin] <= $x1 && [$area yMax] >= $y0 && [$area yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near && [wire_hits [$net getWire] $boxes $layers]} {
      lappend found [$net getName]
    }
  }
  return $found
}

set pin_boxes {}
foreach spare $used_spares {
  foreach iterm [signal_iterms $spare] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockers [nets_over $pin_boxes {M1 M2}]
if {[info exists ::env(METAL_RIPUP)] && [file readable $::env(METAL_RIPUP)]} {
  set channel [open $::env(METAL_RIPUP)]
  foreach name [regexp -all -inline {\S+} [read $channel]] {
    if {[$block findNet $name] ne "NULL" && $name ni $blockers} {
      lappend blockers $name
    }
  }
  close $channel
}
foreach name $blockers {
  touch [$block findNet $name]
}
utl::info FLW 935 "[dict size $touched] nets to route, [llength $blockers] of them in the way of the edits"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# incremental route
# Only the touched nets keep their guides for the detailed router, which
# routes every net that has guides. The others' guides are put back after it.
global_route -end_incremental
set kept_guides {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $guides]} {
    lappend kept_guides $net $guides
    $net clearGuides
  }
}

# The kept wires of the tree's root nets are judged by the deck, not by
# their double-spacing rule, as in the ECO stage.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
set drc_report $::env(RESULTS_DIR)/metal_eco_drc.rpt
file delete $drc_report
set route_failed ""
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(METAL_ROUTE_PASSES) -verbose 1} message]} {
  set route_failed [string trim $message]
}
foreach entry $lifted {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
foreach {net guides} $kept_guides {
  foreach entry $guides {
    lassign $entry layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# route verdict
# On a failed route the nets over the markers, and over the pin that has no
# access point, are listed for the next attempt.
set markers {}
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set kind ""
  foreach line [split [read $channel] \n] {
    if {[regexp {violation type:\s*(.*)$} $line -> kind]} continue
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $kind $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
  close $channel
}
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set diagnosis $::env(RESULTS_DIR)/metal_eco_blockers.txt
file delete $diagnosis
if {$route_failed ne "" || [llength $markers] || [llength $unrouted]} {
  set boxes {}
  set margin [expr {$dbu / 2}]
  foreach marker $markers {
    lassign $marker kind layer x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  # The router names a pin without access point only in the log.
  set pins_named {}
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {$route_failed ne "" && [file readable $log]} {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name] ||
          [regexp {No access point for (\S+)/([^/\s]+)} $line -> inst_name pin_name]} {
        lappend pins_named $inst_name $pin_name
      }
    }
    close $channel
  }
  set pin_nets {}
  foreach {inst_name pin_name} $pins_named {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      lappend pin_nets [[$iterm getNet] getName]
    }
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set suspects [concat $pin_nets [nets_over $boxes {M1 M2 M3}]]
  set channel [open $diagnosis w]
  puts $channel [join [concat $blockers $suspects] \n]
  close $channel
  set reason [expr {$route_failed ne "" ? "the route stopped ($route_failed)" : \
    "[llength $markers] markers and [llength $unrouted] unrouted nets are left"}]
  utl::error FLW 932 "$reason; [llength $suspects] more nets in the way are listed in $diagnosis"
}

# nothing moved, added or removed
set states_after [instance_states]
set changed {}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $states_after $name] ne $state} {
    lappend changed "$name [dict get $states_after $name], was $state"
  }
}
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    lappend changed "$name added"
  }
}
if {[llength $changed]} {
  utl::error FLW 933 "[llength $changed] instances changed, the first: [lindex $changed 0]"
}

# new metal revision
write_db $::env(RESULTS_DIR)/cdec.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/cdec.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/cdec.def

# timing after the edits
# The own extraction is made only now, since extract_parasitics drops the
# routing patches from the database in memory.
if {$spef_dir ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set own_spef $::env(OBJECTS_DIR)/cdec_after.spef
  write_spef $own_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $own_spef
  }
  set parasitics_after "own extraction of the new routing"
} else {
  estimate_parasitics -global_routing
  set parasitics_after "estimated from the global route"
}
set slacks_after [worst_slacks]

# report
set report [open $::env(METAL_REPORT) w]
puts $report "metal ECO of [file tail $::env(METAL_START)] with [file tail $edits_file]"
puts $report ""
puts $report "edits"
foreach entry $report_edits {
  lassign $entry where what how
  puts $report "  $where: $what: $how"
}
puts $report ""
puts $report "nets rerouted: [dict size $touched], [llength $blockers] of them only because their wires lay in the way"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
puts $report ""
puts $report "timing with the flow's constraints (ps)"
puts $report [format "  %-8s %10s %10s %10s %10s" "" "SS setup" "SS hold" "FF setup" "FF hold"]
puts $report [format "  %-8s %10.1f %10.1f %10.1f %10.1f" before {*}$slacks_before]
puts $report [format "  %-8s %10.1f %10.1f %10.1f %10.1f" after {*}$slacks_after]
puts $report "  before: $parasitics_before"
puts $report "  after: $parasitics_after"
puts $report ""
puts $report "route: 0 markers, [llength $used_spares] spares used, no instance moved, added or removed"
puts $report "time: [expr {[clock seconds] - $started}] s in the database session"
puts $report "metal_eco: PASS"
close $report
