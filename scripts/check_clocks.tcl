#!/bin/sh
# Clock tree against the specification's targets, from a routed database and its SPEF
# The backslash hides the next line from Tcl, so sh runs it and Tcl does not \
exec env CHECK_DB="$1" CHECK_SPEF="$2" CHECK_SDC="${3:-constraints/cdec_func.sdc}" CHECK_TARGETS="${4:-}" openroad -exit -no_init -no_splash "$0"

proc fail {reason} {
  puts "FAIL check_clocks: $reason"
  exit 1
}

source [file join [file dirname [info script]] .. flow spare_chains.tcl]

proc input_file {variable kind} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$path eq "" || ![file readable $path]} {
    fail "cannot read $kind '$path'"
  }
  return $path
}

# targets (ps), from the specification's Clock tree section
set targets {
  clk_register_skew_ss      80
  clk_register_skew_ff      60
  clk_insertion_ss         400
  sram_early_ss             40
  sram_late_ss              40
  ring_clk_register_skew_ss 40
  sram_gate_distance_um     25
}
# A damaged copy of the targets, for the check's own fault test
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  foreach {name value} $::env(CHECK_TARGETS) {
    if {![dict exists $targets $name]} {
      fail "unknown target '$name'"
    }
    dict set targets $name $value
  }
}

set db_file [input_file CHECK_DB database]
set spef_file [input_file CHECK_SPEF SPEF]
set sdc_file [input_file CHECK_SDC SDC]
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# corners
# Every flavor is read, since the design mixes them. The macro views are
# typical only, so the same file serves both corners. The kit's Liberty
# files give thousands of STA-1212 warnings on output timing groups, which
# are muted as the kit's own flow does.
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach flavor {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$date.lib*]
      if {[llength $lib] != 1} {
        fail "no single $group $flavor $tag Liberty file in $lib_dir"
      }
      if {[catch {read_liberty -corner $corner $lib} message]} {
        fail "read_liberty $lib: $message"
      }
    }
  }
}

# design
if {[catch {read_db $db_file} message]} {
  fail "read_db $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]]} {
    dict set macro_masters [$master getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  if {![file readable $lib_dir/$master.lib]} {
    fail "no Liberty view of macro $master"
  }
  foreach corner {ss ff} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
foreach corner {ss ff} {
  if {[catch {read_spef -corner $corner $spef_file} message]} {
    fail "read_spef $spef_file: $message"
  }
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Late arrival of the clock's rising edge at a pin, per clock and corner. The
# corner and clock are read from each path's tag, which reads
# "index corner min/max clock edge (clock prop) ...".
proc arrivals {pin} {
  set found {}
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# clock sinks
# Registers are the scan and plain flops and the synchronizers. SRAM pins
# are the macros' clock pins, and gates the clock gates' own clock pins.
set sinks {}
set sram_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk rclk wclk}} {
        lappend sinks [list sram "[$inst getName]/[$mterm getName]"]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          lappend sram_gates [list [$driver getInst] $iterm]
        }
      }
    }
  } elseif {[string match ICG* $master_name]} {
    lappend sinks [list gate "[$inst getName]/CLK"]
  } elseif {[$master isSequential]} {
    # A free spare flop has its clock on its group's tie net.
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match spare_* [$inst getName]] && ($clock_net eq "NULL" || [string match spare_*_low [$clock_net getName]])} continue
    lappend sinks [list register "[$inst getName]/CLK"]
  }
}

set times {}
set unclocked {}
foreach sink $sinks {
  lassign $sink kind name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  set found [arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked $name
  }
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      dict lappend times [list $clock $kind $corner] [list $time $name]
    }
  }
}
foreach key {{clk register ss} {clk register ff} {clk sram ss} {ring_clk register ss}} {
  if {![dict exists $times $key]} {
    fail "no clock arrival for [join $key { }]"
  }
}

proc spread {key} {
  set list [lsort -real -index 0 [dict get $::times $key]]
  set sum 0.0
  foreach entry $list {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [lindex $list 0] [lindex $list end] [expr {$sum / [llength $list]}] [llength $list]]
}

# figures per clock, kind and corner
set rule [format "%-9s %-9s %-6s %6s %10s %10s %10s %9s" [string repeat = 9] [string repeat = 9] \
  [string repeat = 6] [string repeat = 6] [string repeat = 10] [string repeat = 10] [string repeat = 10] [string repeat = 9]]
puts $rule
puts [format "%-9s %-9s %-6s %6s %10s %10s %10s %9s" Clock Sinks Corner Count Earliest Mean Latest Spread]
puts $rule
foreach key [lsort [dict keys $times]] {
  lassign [spread $key] early late mean count
  lassign $key clock kind corner
  puts [format "%-9s %-9s %-6s %6d %7.1f ps %7.1f ps %7.1f ps %6.1f ps" $clock $kind [string toupper $corner] $count \
    [lindex $early 0] $mean [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}]]
}
puts $rule

# targets
set failed 0
proc judge {label value limit {unit ps}} {
  if {$value <= $limit} {
    puts [format "PASS %-46s %7.1f %s (target %s)" $label $value $unit $limit]
  } else {
    puts [format "FAIL %-46s %7.1f %s (target %s)" $label $value $unit $limit]
    incr ::failed
  }
}

foreach {key target} {{clk register ss} clk_register_skew_ss {clk register ff} clk_register_skew_ff
                      {ring_clk register ss} ring_clk_register_skew_ss} {
  lassign [spread $key] early late
  judge "[lindex $key 0] register skew at [string toupper [lindex $key 2]]" \
    [expr {[lindex $late 0] - [lindex $early 0]}] [dict get $targets $target]
  puts "     latest [lindex $late 1], earliest [lindex $early 1]"
}
lassign [spread {clk register ss}] early late register_mean
judge "clk insertion at SS (latest register)" [lindex $late 0] [dict get $targets clk_insertion_ss]

foreach entry [lsort -real -index 0 [dict get $times {clk sram ss}]] {
  lassign $entry time name
  set offset [expr {$time - $register_mean}]
  if {$offset < 0} {
    judge "$name early" [expr {-$offset}] [dict get $targets sram_early_ss]
  } else {
    judge "$name late" $offset [dict get $targets sram_late_ss]
  }
}

# SRAM gates beside their macros, each driving its macro's pin alone
set dbu [$block getDbUnitsPerMicron]
if {[llength $sram_gates] != 16} {
  puts "FAIL 16 SRAM clock pins behind a driver, found [llength $sram_gates]"
  incr failed
}
foreach entry $sram_gates {
  lassign $entry gate iterm
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![string match ICG* [[$gate getMaster] getName]]} {
    puts "FAIL $name is driven by [[$gate getMaster] getName], not a clock gate"
    incr failed
    continue
  }
  set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
  if {$loads != 1} {
    puts "FAIL $name shares its gate with [expr {$loads - 1}] other pins"
    incr failed
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "no shape for pin $name"
  }
  set box [$gate getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  judge "gate of $name, distance" $distance [dict get $targets sram_gate_distance_um] um
}

if {[llength $unclocked]} {
  puts "FAIL [llength $unclocked] clock sinks without a clock arrival, first [lindex $unclocked 0]"
  incr failed
}

# A spare flop on a chain must also be on a clock, as the metal-only ECO
# stage leaves it.
set on_chains {}
foreach name [spares_on_chains] {
  set clock_net [[[$block findInst $name] findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [string match spare_*_low [$clock_net getName]]} {
    lappend on_chains $name
  }
}
if {[llength $on_chains]} {
  puts "FAIL spare flops on a scan chain without a clock: [lrange $on_chains 0 4]"
  incr failed
}

if {$failed} {
  puts "FAIL check_clocks: $failed targets missed"
  exit 1
}
puts "PASS check_clocks"
