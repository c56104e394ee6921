# ECO on the routed database: timing at SS, TT and FF, late SRAM clock gates,
# then setup, hold and slew repair with incremental routing. With nothing to
# fix, the database passes through unchanged.
#
# flow/eco.sh runs it in rounds: ECO_INPUT is the database that a round
# reads (the finish stage's 6_final, or the previous round's), ECO_OUTPUT the
# one that it writes, and ECO_SPEF_FILE, when set, the previous round's
# extraction, read at every corner.

source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_eco"}]
load_design $input.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(CDEC_REPORT) w]

# parasitics
# The stage runs with the slow, typical and fast corners loaded. Sign-off's
# own SPEF is preferred, one file for each corner. Without a sign-off run the
# finish stage's own extraction is read.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_file [expr {[info exists ::env(ECO_SPEF_FILE)] ? $::env(ECO_SPEF_FILE) : ""}]
set spef_files [dict create]
foreach {corner tag} {slow SS typical TT fast FF} {
  if {$corner ni $::env(CORNERS)} {
    utl::error FLW 961 "the ECO needs the $corner corner, CORNERS is '$::env(CORNERS)'"
  }
  set found [glob -nocomplain $spef_dir/$tag*.spef]
  if {[llength $found] == 1} {
    dict set spef_files $corner $found
  }
}
if {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    utl::error FLW 962 "no extraction $spef_file"
  }
  set spef_reads [list slow $spef_file typical $spef_file fast $spef_file]
  puts $report "parasitics: the previous round's extraction [file tail $spef_file]"
} elseif {$input eq "6_final" && $spef_dir ne "" && [dict size $spef_files] == 3} {
  set spef_reads $spef_files
  puts $report "parasitics: sign-off SPEF from $spef_dir"
} else {
  # The finish stage's extraction is read, not made here: extract_parasitics
  # drops the routing patches from the database in memory, and a database
  # written after it fails the minimum-area and corner rules.
  set own_spef $::env(RESULTS_DIR)/6_final.spef
  if {$input ne "6_final"} {
    utl::error FLW 963 "$input needs its extraction in ECO_SPEF_FILE"
  }
  if {![file readable $own_spef]} {
    utl::error FLW 960 "no sign-off SPEF in '$spef_dir' and no $own_spef"
  }
  set spef_reads [list slow $own_spef typical $own_spef fast $own_spef]
  puts $report "parasitics: the finish stage's extraction 6_final.spef (no sign-off SPEF in '$spef_dir')"
}
# The branch planning below estimates wires, and reads the extraction again
# when it moves nothing.
proc eco_read_spef {reads} {
  foreach {corner file} $reads {
    read_spef -corner $corner $file
  }
}
eco_read_spef $spef_reads

# Hold is repaired to 10 ps at every corner, not only where it misses. The
# specification asks for 5 ps at sign-off, and the ECO's own cells and their
# routing cost up to a few ps more (see the specification's Clock tree and
# hold section).
set hold_margin 10
set setup_margin 5

proc timing_figures {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return [list $setup $hold $slews $caps]
}

lassign [timing_figures] setup hold slews caps
puts $report [format "before: setup WNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
  $setup $hold $slews $caps]

# SRAM clock pins against the tree's targets
# The specification allows an SRAM clock pin up to 40 ps after the mean
# register arrival of clk at SS. Routing can move a gate's long wire to its
# macro past that, so a pin more than 35 ps after the mean gets its gate one
# level up the tree: the gate's clock pin leaves the net that feeds its leaf
# buffer for the net above that buffer, which is about one buffer earlier.
# The other SRAM gates on the same net go up with it. Left behind, they
# would come later still, since the net above also feeds their buffer.

proc eco_slow_arrival {pin} {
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

# {gate pin offset} for each SRAM clock pin later than the limit (ps)
proc eco_late_sram_gates {limit} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match SDF* [get_property [$pin instance] ref_name]]} continue
    set time [eco_slow_arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} {
    utl::error FLW 967 "no register clock arrival at the slow corner"
  }
  set mean [expr {$sum / $count}]
  set late {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set time [eco_slow_arrival [get_pins $name]]
      if {$time eq ""} {
        utl::error FLW 968 "no clock arrival at $name"
      }
      set offset [expr {$time - $mean}]
      if {$offset <= $limit} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 969 "$name is not driven by a clock gate"
      }
      lappend late [list [$driver getInst] $name $offset]
    }
  }
  return $late
}

# Moves the late gates and the SRAM gates beside them one level up; returns
# {gate from to} for each gate moved.
proc eco_raise_gates {late} {
  set block [ord::get_db_block]
  set parents {}
  foreach entry $late {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    dict set parents [$net getName] $net
  }
  set moved {}
  dict for {name net} $parents {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 970 "$name has no buffer above it, its SRAM gates stay"
      continue
    }
    set above ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set above [$pin getNet]
      }
    }
    if {$above eq ""} continue
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set sram 0
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set sram 1
        }
      }
      if {!$sram} continue
      $iterm disconnect
      $iterm connect $above
      lappend moved [list $gate $net $above]
    }
  }
  return $moved
}

# A database passed through keeps the DEF that its GDS is streamed from.
proc eco_pass_def {input output} {
  if {[file exists $::env(RESULTS_DIR)/$input.def] && $input ne "6_final"} {
    file copy -force $::env(RESULTS_DIR)/$input.def $::env(RESULTS_DIR)/$output.def
  }
}

# Register clock branches wholly late or wholly early against the mean
# The branches at either end of the register arrivals set the register skew,
# and routing can move a branch much later or earlier than the placement
# estimates showed: on the 1.4 layout the held-symbol gate's tree put eight
# leaves 36 to 46 ps after the register mean at SS, below a buffer whose
# other two leaves were 19 ps after it. Every branch of the clk tree that
# is wholly more than 30 ps after the mean at SS or wholly more than 30 ps
# before it gets the move that most lowers the register skew on the
# extraction and the estimated shift of each move (flow/clock_branches.tcl).
source $::env(CDEC_ROOT)/flow/clock_branches.tcl
proc skew_line {} {
  lassign [branch_register_figures] mean_ss mean_ff early_ss late_ss early_ff late_ff count
  return [format "clk registers %d: mean %.1f ps SS, %.1f ps FF; skew %.1f ps SS, %.1f ps FF" \
    $count $mean_ss $mean_ff [expr {$late_ss - $early_ss}] [expr {$late_ff - $early_ff}]]
}
puts $report "before: [skew_line]"
# Branches move in the first round only, and the later rounds repair the
# timing that the moves change on their fresh extraction.
set branches {}
foreach entry [clock_branches 30 30] {
  lassign $entry kind inst offset
  puts $report [format "%s register clock branch %s: %.1f ps from the register mean at SS" $kind [$inst getName] $offset]
  if {$kind in {late early} && $input eq "6_final"} {
    lappend branches $entry
  }
}
set branch_plan {}
if {[llength $branches]} {
  set branch_plan [plan_branches $branches $report]
  eco_read_spef $spef_reads
}

set late_gates [eco_late_sram_gates 35]
foreach entry $late_gates {
  lassign $entry gate pin offset
  puts $report [format "SRAM clock pin %s: %.1f ps after the register mean at SS" $pin $offset]
}

if {$setup >= 0 && $hold >= $hold_margin && !$slews && !$caps && ![llength $late_gates] && ![llength $branch_plan]} {
  puts $report "eco: nothing to fix, database passed through"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
  eco_pass_def $input $output
  exit
}

# snapshot of every instance
# A net is rerouted when one of its instances is new, resized or moved.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [instance_states]

# pins of every signal net
# Some repairs change a net's pins and leave every cell where it was: a removed
# buffer joins its two nets, and a pin swap trades two inputs' nets. Such a
# net keeps old wires to pins that it no longer has, so it is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]

# repairs
source $::env(CDEC_ROOT)/flow/delay_cells.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# late SRAM clock gates one level up
set clock_nets {}
foreach entry [eco_raise_gates $late_gates] {
  lassign $entry gate from to
  lappend clock_nets $from $to
  puts $report "SRAM clock gate [$gate getName] from [$from getName] to [$to getName]"
}

# the planned register clock branch moves
foreach entry $branch_plan {
  lassign [branch_apply [lindex $entry 0]] undo nets text
  lappend clock_nets {*}$nets
  puts $report "register clock branch move: $text"
}

# A moved clock pin leaves its two nets without parasitics until they are
# routed, and the timing of every register below them is then wrong: on the
# 1.4 layout the eight moved leaves all read one arrival, as if unwired, the
# register skew read 92.1 ps at SS and the setup WNS -66.8 ps. A round that
# moves clock pins so repairs nothing and routes the moves, and the next
# round repairs on its fresh extraction.
if {[llength $clock_nets]} {
  puts $report "timing repair left to the next round: [llength $clock_nets] clock nets changed"
} else {
  repair_design

  # Input ports that meet logic directly get a buffer, since a port must not
  # load a cell inside the block. A hold delay cell counts as a buffer.
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] eq "CLOCK"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set direct 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
        set direct 1
      }
    }
    if {$direct && [llength [$net getITerms]]} {
      set suffix [regsub -all {[^A-Za-z0-9]} [$port getName] _]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name eco_input_$suffix -net_name eco_input_net_$suffix
      puts $report "buffer added at port [$port getName]"
    }
  }

  repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}

# Only new and resized cells move: the rest is locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(CDEC_ROOT)/flow/delay_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets lose their wires
set touched {}
set changed_boxes {}
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  set box [$inst getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
set reconnected 0
dict for {name pins} [net_pins] {
  if {[dict exists $touched $name]} continue
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  dict set touched $name [$block findNet $name]
  incr reconnected
}
puts $report "nets reconnected without a changed cell: $reconnected"

# The router can take up an untouched net's wire to mend a marker beside it,
# and then stop (DRT-1231) at a pin of that net, which has no guides. The
# round is then run once more with the nets that the router named in this
# list, so that they lose their wires and keep their guides like the rest.
set named_file [expr {[info exists ::env(ECO_REROUTE_FILE)] ? $::env(ECO_REROUTE_FILE) : ""}]
if {$named_file ne ""} {
  set named 0
  set stream [open $named_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 971 "net $name, named by the stopped route, is not in the database"
    }
    dict set touched $name $net
    incr named
  }
  close $stream
  puts $report "nets named by the stopped route: $named"
}

# Wires of other nets can pass over a new or resized cell's pins, and the
# router can't move a net that has no guides: the first ECO with new cells
# stopped at 144 M1 and M2 spacing markers, unchanged over three passes.
# Every net whose guides come within 0.5 um of such a cell is routed again.
set beside 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set hit 0
    foreach changed $changed_boxes {
      lassign $changed x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set touched [$net getName] $net
      incr beside
      break
    }
  }
}
puts $report "nets beside changed cells: $beside"

# Fill cells are taken out for the repair and placed again after routing.
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    puts $report "removed instance $name"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets rerouted: [dict size $touched]"

# incremental routing
# The database keeps every net's global-route guides, and the detailed router
# routes each net that has guides, wired or not. Only the touched nets keep
# theirs, so that the rest of the routing stands.
global_route -end_incremental
# The other nets' guides are kept aside and put back after the route, so that
# the next round finds every net's guides, as in the finish stage's database.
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
# The tree's root nets carry a non-default rule of double spacing. The router
# judges the wires that it keeps by that rule, without the allowance near pins
# that the full route gave them: 46 of the 55 nets in the markers of the ECOs
# above had the rule, and the other 9 were their neighbours. Those wires are
# clean against the deck. Every net loses the rule for this route and gets it
# back after it, so that the kept wiring is judged by the deck's spacing.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts $report "non-default rule lifted for the route on [llength $lifted] nets"
set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
file delete $drc_report

# A route that stops or leaves markers fails the round, since passing the
# input on would drop the round's repairs unseen. The router's error lines go
# into the report, and the untouched nets whose pins they name go into
# ${output}_reroute.txt, from which flow/eco.sh runs the round once more.
set reroute_file $::env(OBJECTS_DIR)/${output}_reroute.txt
file delete $reroute_file
utl::teeStringBegin
set stopped [catch {detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$stopped} {
  set errors [regexp -all -inline -line {^\[ERROR .*$} $route_log]
  if {![llength $errors]} {
    set errors [list [string trim $message]]
  }
  set reroute {}
  foreach line $errors {
    puts $report "FAIL route stopped: $line"
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trimright $word ".,:;)"]
      set net "NULL"
      set port [$block findBTerm $word]
      set split [string last / $word]
      if {$port ne "NULL"} {
        set net [$port getNet]
      } elseif {$split > 0} {
        set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
      }
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
      dict set reroute [$net getName] 1
    }
  }
  if {[dict size $reroute]} {
    set stream [open $reroute_file w]
    puts $stream [join [dict keys $reroute] \n]
    close $stream
    puts $report "untouched nets named by the router: [join [dict keys $reroute] { }]"
  }
  close $report
  exit 1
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
set markers 0
set first_markers {}
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set lines [split [read $drc] \n]
  close $drc
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![string match "*violation type*" $line]} continue
    incr markers
    if {$markers <= 5} {
      lappend first_markers [join [lrange $lines $i [expr {$i + 2}]] " "]
    }
  }
}
if {$markers} {
  puts $report "FAIL router markers left after 8 passes: $markers ($drc_report)"
  foreach line $first_markers {
    puts $report "  [regsub -all {\s+} $line { }]"
  }
  close $report
  exit 1
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$output.odb

# The DEF for the GDS leaves out the routing obstructions, as the final stage's does.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/$output.def

# timing after the routing, from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set own_spef $::env(OBJECTS_DIR)/${output}_after.spef
write_spef $own_spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $own_spef
}
lassign [timing_figures] setup hold slews caps
puts $report [format "after: setup WNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
  $setup $hold $slews $caps]
puts $report "after: [skew_line]"
puts $report "eco: database changed"
close $report
