# Scan flops, after the floorplan
#
# Every DFFHQN becomes the SDFH of the same drive and Vt, and every DFFLQN
# (the ring node's falling-edge registers) the SDFL, keeping its name, so that
# equivalence still matches registers. The scan flops have pins the others
# lack, and odb only swaps masters with the same pins, so each flop is
# re-created.
# SE goes to scan_en now, and SI is stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match SDF* $master_name]
        && ![string match ICG* $master_name] && ![[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

if {[llength $kept]} {
  utl::error FLW 940 "flops without a scan twin: [join $kept {, }]"
}
utl::info FLW 941 "$swapped flops replaced by SDFH and SDFL"
