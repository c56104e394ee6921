# Soure-CDEC constraints for place and route (ps, fF)

source constraints/cdec_func.sdc

# The flow times scan_en as an ordinary input, so that shift paths get hold
# repair. With the enable held at 1 the timer passes no edge through the clock
# gates and would leave the gated registers' scan links unrepaired.
unset_case_analysis [get_ports scan_en]

# Port margins for the flow alone: 10 ps on setup and 20 ps on hold at every
# clk port. The budgets count from the register nearest the mean clock
# arrival, and that register and its arrival move between the flow's wire
# estimates and the sign-off extraction. On the global-route estimate the
# choice alone moved the hold slack at the CDF load inputs by 13.6 ps.
set setup_margin 10
set hold_margin 20
foreach {ports budget} {
  {tile_valid tile_data[*] cdf_in_valid cdf_in_data[*] cdf_out_ready} 500
  {cmd_valid cmd_data[*] cmd_res_ready} 560
  coef_ready 625
} {
  set_input_delay {*}$main_clock -max [expr {$budget + $setup_margin}] [get_ports $ports]
  set_input_delay {*}$main_clock -min [expr {-$hold_margin}] [get_ports $ports]
}
set_input_delay {*}$main_clock -max [expr {500 + $setup_margin}] [get_ports [concat scan_en $main_scan_in]]
set_input_delay {*}$main_clock -min [expr {-$hold_margin}] [get_ports [concat scan_en $main_scan_in]]
foreach {ports budget} {
  {tile_ready cdf_in_ready cdf_out_valid cdf_out_data[*]} 500
  {cmd_ready cmd_res_valid cmd_res_data[*]} 560
  {coef_valid coef_data[*]} 625
} {
  set_output_delay {*}$main_clock -max [expr {$budget + $setup_margin}] [get_ports $ports]
  set_output_delay {*}$main_clock -min [expr {-$hold_margin}] [get_ports $ports]
}
set_output_delay {*}$main_clock -max [expr {500 + $setup_margin}] [get_ports $main_scan_out]
set_output_delay {*}$main_clock -min [expr {-$hold_margin}] [get_ports $main_scan_out]

# scan_en reaches all 4,884 scan flops. A fan-out limit makes repair build it
# as a buffer tree, so that no region of flops hangs on one long branch.
set_max_fanout 24 [current_design]
