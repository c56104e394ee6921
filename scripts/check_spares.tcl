#!/bin/sh
# Spare cells of a database against the plan that placed them
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="${1:-}" CHECK_PLAN="${2:-build/flow/spares_plan.txt}" CHECK_USED="${3:-}" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL check_spares: $reason"
  exit 1
}

set failures 0
proc verdict {ok target detail} {
  if {$ok} {
    puts "PASS $target: $detail"
  } else {
    puts "FAIL $target: $detail"
    incr ::failures
  }
}

proc first_few {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }])"
}

set kinds {
  tie   TIELOx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  inv4  INVx4_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  buf6  BUFx6f_ASAP7_75t_L
  sdfh  SDFHx1_ASAP7_75t_L
  sdfl  SDFLx1_ASAP7_75t_L
}

# plan
# One line per spare: NAME MASTER X_DBU Y_DBU ORIENT, the location being the
# lower-left corner as dbInst getLocation gives it.
set plan_file $::env(CHECK_PLAN)
if {[catch {open $plan_file} stream]} {
  fail "cannot read plan '$plan_file'"
}
set plan {}
set groups {}
set bad_lines {}
set number 0
foreach line [split [read $stream] \n] {
  incr number
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5 || ![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [lindex $line 0] -> group kind]} {
    lappend bad_lines "line $number"
    continue
  }
  lassign $line name master x y orient
  if {![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master
      || ![string is integer -strict $x] || ![string is integer -strict $y] || [dict exists $plan $name]} {
    lappend bad_lines "line $number ($name)"
    continue
  }
  dict set plan $name [list $master $x $y $orient]
  dict lappend groups spare_g$group $kind
}
close $stream
if {![dict size $plan]} {
  fail "plan '$plan_file' names no spare cell"
}
set incomplete {}
dict for {group members} $groups {
  if {[lsort $members] ne [lsort [dict keys $kinds]]} {
    lappend incomplete $group
  }
}
verdict [expr {![llength $bad_lines] && ![llength $incomplete]}] plan \
  "[dict size $plan] spares in [dict size $groups] groups of [dict size $kinds] cells; [llength $bad_lines] bad lines[first_few $bad_lines]; [llength $incomplete] incomplete groups[first_few $incomplete]"

# spares that the metal-only ECO connected
set used {}
if {$::env(CHECK_USED) ne ""} {
  if {[catch {open $::env(CHECK_USED)} stream]} {
    fail "cannot read the list of used spares '$::env(CHECK_USED)'"
  }
  set unknown {}
  foreach name [split [read $stream] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {![dict exists $plan $name]} {
      lappend unknown $name
    }
    dict set used $name 1
  }
  close $stream
  verdict [expr {![llength $unknown]}] used-list "[dict size $used] spares used; [llength $unknown] not in the plan[first_few $unknown]"
}

# database
set db_file $::env(CHECK_DB)
if {$db_file eq "" || ![file readable $db_file]} {
  fail "cannot read database '$db_file'"
}
if {[catch {read_db $db_file} message]} {
  fail "read_db $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}

# Each group's tie net is the one its tie cell drives.
proc tie_net {group} {
  set tie [[ord::get_db_block] findInst ${group}_tie]
  if {$tie eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
set tie_nets {}
dict for {group members} $groups {
  dict set tie_nets $group [tie_net $group]
}

# Free spares have every input on the group's tie net and no output net.
# Used spares keep their place and size and drive something.
set missing {}
set resized {}
set moved {}
set unfixed {}
set untied {}
set driving {}
set idle {}
set touch {}
dict for {name entry} $plan {
  lassign $entry master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
    lappend moved "$name at $at_x $at_y [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend unfixed "$name [$inst getPlacementStatus]"
  }

  regexp {^(spare_g[0-9]+)_(.*)$} $name -> group kind
  set flop [expr {$kind in {sdfh sdfl}}]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[dict exists $used $name]} {
    set loads 0
    foreach net $outputs {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
    if {!$loads} {
      lappend idle $name
    }
    continue
  }
  if {[$inst isDoNotTouch] == $flop} {
    lappend touch $name
  }

  if {$kind eq "tie"} {
    continue
  }
  set tie [dict get $tie_nets $group]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ne $tie} {
      lappend untied "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $outputs]} {
    lappend driving "$name drives [[lindex $outputs 0] getName]"
  }
}
verdict [expr {![llength $missing]}] present "[expr {[dict size $plan] - [llength $missing]}] of [dict size $plan] found, [llength $missing] missing[first_few $missing]"
verdict [expr {![llength $resized]}] masters "[llength $resized] on another master[first_few $resized]"
verdict [expr {![llength $moved]}] places "[llength $moved] off their planned location or orientation[first_few $moved]"
verdict [expr {![llength $unfixed]}] status "[llength $unfixed] not FIRM[first_few $unfixed]"
verdict [expr {![llength $untied]}] inputs "[llength $untied] inputs off the group's tie net[first_few $untied]"
verdict [expr {![llength $driving]}] outputs "[llength $driving] free spares with an output net[first_few $driving]"
verdict [expr {![llength $touch]}] dont-touch "[llength $touch] free logic or tie cells without dont_touch, or free flops with it[first_few $touch]"
if {[dict size $used]} {
  verdict [expr {![llength $idle]}] used "[dict size $used] used spares, [llength $idle] driving nothing[first_few $idle]"
}

# tie nets: dont_touch, driven by their group's tie cell, loading only spares
set tie_faults {}
dict for {group net} $tie_nets {
  if {$net eq "NULL"} {
    if {![dict exists $used ${group}_tie]} {
      lappend tie_faults "${group}_tie drives no net"
    }
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend tie_faults "[$net getName] not dont_touch"
  }
  if {[llength [$net getBTerms]]} {
    lappend tie_faults "[$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![string match ${group}_* $inst_name]} {
      lappend tie_faults "[$net getName] drives $inst_name"
    }
  }
}
verdict [expr {![llength $tie_faults]}] tie-nets "[dict size $groups] tie nets, [llength $tie_faults] faults[first_few $tie_faults]"

# scan chains
# A spare flop is on a chain when its SI or QN shares a net with the SI of a
# flop other than the spares on its own tie net, or its SI is driven by a flop.
set chained {}
dict for {name entry} $plan {
  if {![regexp {^(spare_g[0-9]+)_sdf[hl]$} $name -> group] || [dict exists $used $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach pin {SI QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} continue
      if {[[$other getMaster] isSequential] && [$iterm isOutputSignal] && $pin eq "SI"} {
        lappend chained "$name after [$other getName]"
      }
      if {[[$iterm getMTerm] getName] ne "SI" || ![[$other getMaster] isSequential]} continue
      if {$net eq [dict get $tie_nets $group] && [string match ${group}_* [$other getName]]} continue
      lappend chained "$name $pin with [$other getName]"
    }
  }
}
verdict [expr {![llength $chained]}] chains "[llength $chained] links of spare flops to a scan chain[first_few $chained]"

# spare cells the plan does not name
set extra {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $plan [$inst getName]]} {
    lappend extra [$inst getName]
  }
}
verdict [expr {![llength $extra]}] unplanned "[llength $extra] spare instances not in the plan[first_few $extra]"

puts "check_spares: [expr {$failures ? "FAIL" : "PASS"}] ($failures failed) on $db_file"
exit [expr {$failures ? 1 : 0}]
