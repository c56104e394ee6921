# Outline, sourced before the floorplan is initialized

# The die is 3:2, and the core holds the synthesized cells and the macros at
# 52% utilization. The area is fixed at RTL freeze from the frozen RTL's
# synthesis: 5,742 um2 of cells, 375 um2 more once the 5,145 flops become
# SDFH scan flops (0.0729 um2 each), and 7,511 um2 of macros.
set design_area 13628.0
set utilization 0.52
set core_area [expr {$design_area / $utilization}]

# A margin of four rows keeps the pins and the endcaps apart.
set site_width 0.054
set row_height 0.270
set margin [expr {4 * $row_height}]

# Solve (1.5 h - 2 m)(h - 2 m) = core area for the die height h.
set a 1.5
set b [expr {-2.0 * $margin * 2.5}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# measured against the netlist as it stands
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Outline: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "Outline: %.0f um2 planned, %.0f um2 in the netlist, %.1f%% utilization" \
  $design_area $netlist_area [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]
