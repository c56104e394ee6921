#!/bin/sh
# Hold delay cells of a layout by clock domain and by the endpoint they serve
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" CHECK_LIMIT="$2" openroad -exit -no_init -no_splash "$0"

# A hold cell is an instance that hold repair inserted (name hold*) or any HB
# cell. Cells joined by their nets form one chain, and a chain's kind is read
# off its ends: input port when it starts at an input port or its buffer,
# output port when it ends at an output port or its buffer, scan link when
# every end is a scan input, mixed when scan inputs and other pins share it,
# functional otherwise. Its domain is the clock of the register it ends on,
# or of the port. The check fails above the limit (cells for the whole
# block) and when a chain's domain cannot be found.

proc fail {reason} {
  puts "FAIL hold_cells: $reason"
  exit 1
}

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : ""}]
if {![string is integer -strict $limit]} {
  fail "no limit given"
}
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

proc is_hold {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match {*DFF*} [$master getName]] ||
                [string match {SDF*} [$master getName]] || [string match {DHL*} [$master getName]] ||
                [string match {DLL*} [$master getName]]}]
}

# clock domain of every register, from the clock ports through buffers,
# inverters and clock gates
set domain_of {}
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    fail "no clock port $clock"
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[is_register $inst]} {
        dict set domain_of [$inst getName] $clock
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

proc port_domain {name} {
  if {[string match ring_* $name] || $name in {{scan_in[22]} {scan_out[22]} {scan_in[23]} {scan_out[23]}}} {
    return ring_clk
  }
  return clk
}

# A hold check joins registers of one clock, so a chain's domain is one that
# both launches into it and captures from it. The registers and ports behind
# its source and ahead of its ends are collected through the whole cone of
# logic, and a chain that both clocks reach goes to the domain of a register
# it ends on, or else to clk.
proc backward_domains {net} {
  set domains {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      if {[dict exists $seen [$current getId]]} continue
      dict set seen [$current getId] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          dict set domains [port_domain [$bterm getName]] 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $::domain_of [$driver getName]]} {
          dict set domains [dict get $::domain_of [$driver getName]] 1
          continue
        }
        if {[is_register $driver]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $domains]
}

proc forward_domains {inst} {
  set domains {}
  set insts [list $inst]
  set seen {}
  while {[llength $insts]} {
    set next {}
    foreach current $insts {
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      if {[dict exists $::domain_of [$current getName]]} {
        dict set domains [dict get $::domain_of [$current getName]] 1
        continue
      }
      if {[is_register $current]} continue
      foreach output [$current getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach bterm [[$output getNet] getBTerms] {
          dict set domains [port_domain [$bterm getName]] 1
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set insts $next
  }
  return [dict keys $domains]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# port name of an input port's buffer or an output port's buffer
proc port_behind {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  foreach net [list [input_net $inst] [output_net $inst]] {
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni {clk ring_clk}} {
        return [$bterm getName]
      }
    }
  }
  return ""
}

# the output port that a cell drives through buffers and inverters
proc port_ahead {inst} {
  set seen {}
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      return ""
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return ""
    }
    set inst $buffer
  }
  return ""
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    dict set hold_cells [$inst getName] $inst
  }
}

# chains
set counts {}
set unknown 0
set chains 0
set done {}
dict for {name inst} $hold_cells {
  if {[dict exists $done $name]} continue
  set members {}
  set pending [list $inst]
  set ports {}
  set out_ports {}
  set source_nets {}
  set end_domains {}
  set forward {}
  set scan_ends 0
  set other_ends 0
  set domain ""
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $done [$cell getName]]} continue
    dict set done [$cell getName] 1
    lappend members $cell

    # toward the source
    set net [input_net $cell]
    if {$net ne "NULL"} {
      lappend source_nets $net
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[is_hold $other]} {
          if {![dict exists $done [$other getName]]} {
            lappend pending $other
          }
        } elseif {[$iterm isOutputSignal]} {
          set port [port_behind $other]
          if {$port ne ""} {
            lappend ports $port
          }
        }
      }
    }

    # toward the ends
    set net [output_net $cell]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend out_ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set other [$iterm getInst]
      if {[is_hold $other]} {
        if {![dict exists $done [$other getName]]} {
          lappend pending $other
        }
        continue
      }
      set port [port_ahead $other]
      if {$port ne ""} {
        lappend out_ports $port
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr scan_ends
      } else {
        incr other_ends
      }
      if {[dict exists $domain_of [$other getName]]} {
        dict set end_domains [dict get $domain_of [$other getName]] 1
      }
      foreach captured [forward_domains $other] {
        dict set forward $captured 1
      }
    }
  }
  incr chains

  set backward {}
  foreach net $source_nets {
    foreach launched [backward_domains $net] {
      dict set backward $launched 1
    }
  }
  set both {}
  foreach candidate [dict keys $forward] {
    if {[dict exists $backward $candidate]} {
      lappend both $candidate
    }
  }
  if {[llength $both] == 1} {
    set domain [lindex $both 0]
  } elseif {[llength $both] > 1} {
    set domain [expr {[dict size $end_domains] == 1 ? [lindex [dict keys $end_domains] 0] : "clk"}]
  } elseif {[dict size $forward]} {
    set domain [lindex [dict keys $forward] 0]
  } elseif {[dict size $backward]} {
    set domain [lindex [dict keys $backward] 0]
  }
  if {[llength $ports]} {
    set kind "input port"
    set domain [port_domain [lindex $ports 0]]
  } elseif {[llength $out_ports]} {
    set kind "output port"
    set domain [port_domain [lindex $out_ports 0]]
  } elseif {$scan_ends && !$other_ends} {
    set kind "scan link"
  } elseif {$scan_ends} {
    set kind "mixed"
  } else {
    set kind functional
  }
  if {$domain eq ""} {
    puts "no domain for the chain of [[lindex $members 0] getName]"
    incr unknown [llength $members]
    set domain unknown
  }
  dict incr counts "$domain|$kind" [llength $members]
}

# table
set total [dict size $hold_cells]
puts "hold delay cells of [file tail $db_file]: $total in $chains chains\n"
puts [format "%-10s %-12s %8s" domain kind cells]
foreach domain {clk ring_clk unknown} {
  set sum 0
  foreach kind {{scan link} mixed functional {input port} {output port}} {
    set key "$domain|$kind"
    set cells [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    if {$domain eq "unknown" && !$cells} continue
    puts [format "%-10s %-12s %8d" $domain $kind $cells]
    incr sum $cells
  }
  if {$domain ne "unknown" || $sum} {
    puts [format "%-10s %-12s %8d" $domain all $sum]
  }
}
set masters {}
dict for {name inst} $hold_cells {
  dict incr masters [[$inst getMaster] getName]
}
puts "\nmasters: [join [lmap {master count} $masters {format {%s %d} $master $count}] {, }]"

if {![llength [dict keys $domain_of]]} {
  fail "no register found on a clock"
}
if {$unknown} {
  fail "$unknown cells with no domain found"
}
if {$total > $limit} {
  fail "$total hold cells, more than $limit"
}
puts "PASS hold_cells: $total hold cells, at most $limit"
