# Hold delay cells for the repairs from the clock tree on
#
# The platform's *xp* pattern also bars the HB delay cells, which the ring
# domain needs for its 300 ps of hold uncertainty. The pattern is replaced by
# the names it matches less the LVT HB cells. The stage scripts call
# set_dont_use with DONT_USE_CELLS again before their repairs, so the variable
# itself is rewritten.

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
set delay_names {}
foreach cell $delay_cells {
  lappend delay_names [$cell name]
}
set delay_names [lsort -unique $delay_names]

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "*xp*_ASAP7*"} {
    lappend dont_use $pattern
    continue
  }
  foreach cell [get_lib_cells */$pattern] {
    set name [$cell name]
    if {$name ni $delay_names} {
      lappend dont_use $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $dont_use]
unset_dont_use $delay_cells
utl::info FLW 950 "delay cells free for repair: [join $delay_names {, }]"
