#!/bin/sh
# Fault test of the ECO's rule for register clock branches wholly late or
# wholly early against the register mean (flow/clock_branches.tcl), on a
# routed database and its SPEF:
#   clean  the database as it is: while a branch is past the limits, the
#          register skew must be 3 ps under its limits at SS and FF, since
#          the ECO plans a move for such a branch otherwise
#   late   a free register leaf buffer gets three buffers in front of it;
#          the rule must name the first of them as a late branch
#   early  another free register leaf takes its clock from the net of the
#          tree's first buffer; the rule must name it as an early branch
# Prints PASS or FAIL lines and exits 1 on any FAIL.
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" CHECK_SPEF="$2" CHECK_SDC="${3:-constraints/cdec_func.sdc}" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL branches_fault: $reason"
  exit 1
}

foreach variable {CHECK_DB CHECK_SPEF CHECK_SDC FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {CHECK_DB CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($variable)]} {
    fail "cannot read $::env($variable)"
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$date.lib*]
      if {[llength $lib] != 1} {
        fail "no single $group $flavor $tag Liberty file in $lib_dir"
      }
      read_liberty -corner $corner $lib
    }
  }
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "read_db: $message"
}
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  foreach corner {slow fast} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
read_sdc $::env(CHECK_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set_propagated_clock [all_clocks]

set ::branch_corners {slow fast}
source [file join [file dirname [info script]] clock_branches.tcl]

proc named {found kind name} {
  foreach entry $found {
    if {[lindex $entry 0] eq $kind && [[lindex $entry 1] getName] eq $name} {
      return 1
    }
  }
  return 0
}

set failures 0
set found [clock_branches 30 30]
set past {}
foreach entry $found {
  if {[lindex $entry 0] in {late early}} {
    lappend past [format "%s %s %.1f ps" [lindex $entry 0] [[lindex $entry 1] getName] [lindex $entry 2]]
  }
}
lassign [branch_register_figures] mean_ss mean_ff early_ss late_ss early_ff late_ff
set skew_ss [expr {$late_ss - $early_ss}]
set skew_ff [expr {$late_ff - $early_ff}]
set skew [format "register skew %.1f ps SS, %.1f ps FF" $skew_ss $skew_ff]
if {![llength $past]} {
  puts "PASS branches_fault: clean database has no branch past 30 ps from the register mean at SS; $skew"
} elseif {$skew_ss <= 77 && $skew_ff <= 57} {
  puts "PASS branches_fault: clean database has [llength $past] branches past 30 ps from the register mean at SS, with the $skew: [join $past {; }]"
} else {
  puts "FAIL branches_fault: clean database has [llength $past] branches past 30 ps from the register mean at SS, with the $skew: [join $past {; }]"
  incr failures
}

# free register leaf buffers: buffers on the clk tree, under no clock gate,
# that drive registers only
set leaves {}
set root [[$block findBTerm clk] getNet]
set first_buffer ""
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
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$first_buffer eq ""} {
      set first_buffer $inst
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers 0
    set others 0
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      if {[branch_is_register [$load getInst]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers && !$others} {
      lappend leaves $inst
    } elseif {!$registers} {
      lappend nets $output
    }
  }
}
if {[llength $leaves] < 2 || $first_buffer eq ""} {
  fail "found [llength $leaves] free register leaves on the clk tree"
}
set late_leaf [lindex $leaves [expr {[llength $leaves] / 3}]]
set early_leaf [lindex $leaves [expr {2 * [llength $leaves] / 3}]]

# late: three buffers in front of a leaf
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pin [$late_leaf findITerm A]
set net [$pin getNet]
$pin disconnect
for {set index 0} {$index < 3} {incr index} {
  set buffer [odb::dbInst_create $block $master "branches_fault_buffer_$index"]
  set next [odb::dbNet_create $block "branches_fault_net_$index"]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation {*}[$late_leaf getLocation]
  $buffer setPlacementStatus PLACED
  set net $next
}
$pin connect $net

# early: a leaf on the net of the tree's first buffer
set pin [$early_leaf findITerm A]
$pin disconnect
$pin connect [[$first_buffer findITerm Y] getNet]

set found [clock_branches 30 30]
if {[named $found late branches_fault_buffer_0]} {
  puts "PASS branches_fault: [$late_leaf getName] behind three buffers is named a late branch at branches_fault_buffer_0"
} else {
  puts "FAIL branches_fault: [$late_leaf getName] behind three buffers is not named a late branch"
  incr failures
}
if {[named $found early [$early_leaf getName]]} {
  puts "PASS branches_fault: [$early_leaf getName] on [$first_buffer getName]'s net is named an early branch"
} else {
  puts "FAIL branches_fault: [$early_leaf getName] on [$first_buffer getName]'s net is not named an early branch"
  incr failures
}

# Both branches get a planned move that lowers the predicted skew.
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] parasitics.tcl]
set plan [plan_branches $found stdout]
proc planned_for {plan inst} {
  set parent_driver [[[[branch_clock_pin $inst] getNet] getFirstOutput] getInst]
  foreach entry $plan {
    set action [lindex $entry 0]
    switch [lindex $action 0] {
      resize { set hit [expr {[lindex $action 1] eq $parent_driver}] }
      clone { set hit [expr {[lsearch -exact [lindex $action 3] $inst] >= 0}] }
      raise { set hit [expr {[lsearch -exact [lindex $action 2] $inst] >= 0}] }
      delay { set hit [expr {[lindex $action 1] eq $inst}] }
      default { set hit 0 }
    }
    if {$hit} {
      return [lindex $entry 1]
    }
  }
  return ""
}
foreach inst [list [$block findInst branches_fault_buffer_0] $early_leaf] {
  set text [planned_for $plan $inst]
  if {$text ne ""} {
    puts "PASS branches_fault: a move is planned for [$inst getName]: $text"
  } else {
    puts "FAIL branches_fault: no move is planned for [$inst getName]"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "PASS branches_fault"
