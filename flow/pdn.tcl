# Power grid: rails on M1 and M2, a mesh on M5 and M6, straps on M8 and M9
#
# M7 carries no straps. M6 reaches M8 through via stacks on small M7 landings
# between the reserved tracks, which pdn_stacks.tcl adds once this grid exists.

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 is the only vertical layer below M9 that the grid can use, so it takes
# the current from the M9 feed points out to the rows. At 0.12 um every 5.4 um
# it held most of the drop under the working CDFs.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3

# M6 and M8 run at a pitch of 5.556 um for each net, 50 um over 9, with each
# M6 strap under the middle of the M8 strap of its own net. The offset puts
# M8 straps on the rows of the top's bumps, VDD at y 16.15, 66.15 and 116.15
# and VSS at 41.15 and 91.15, so that each bump lands on an M8 crossing. M8
# stays under 1.805 um, above which the single V7 cuts of the stacks would
# break the minimum-cut rule, and keeps the 1 um spacing of wide wires.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.49 -pitch 5.556 -offset 1.18
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.078 -pitch 5.556 -offset 1.18 -extend_to_boundary

# M9 at the top's strap pitch, each supply every 25 um
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 5.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck's via spacing between M8 and M9 needs a wider cut pitch than the
# generated default.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 supply pins meet the M5 mesh
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
