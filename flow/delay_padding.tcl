# Padding of the hold delay cells
#
# Hold repair for the ring domain's 300 ps of uncertainty strings thousands of
# HB cells next to the ring pins (2,151 in a 40 x 20 um box in the first
# routed trial). Each one gets a site of padding on both sides before every
# legalization, so that they spread and leave M2 room for their pins.

set delay_masters {}
foreach cell [get_lib_cells */HB*xp67_ASAP7_75t_L] {
  lappend delay_masters [get_name $cell]
}
set_placement_padding -masters [lsort -unique $delay_masters] -left 1 -right 1
