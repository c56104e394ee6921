# Soure-CDEC functional mode (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# Scan shift is off in functional mode: the scan muxes and the clock gates'
# test enables stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# tile data
set_input_delay {*}$main_clock -max 500 [get_ports {tile_valid tile_data[*]}]
set_input_delay {*}$main_clock -min 0 [get_ports {tile_valid tile_data[*]}]
set_output_delay {*}$main_clock -max 500 [get_ports tile_ready]
set_output_delay {*}$main_clock -min 0 [get_ports tile_ready]

# CDF load and save
set_input_delay {*}$main_clock -max 500 [get_ports {cdf_in_valid cdf_in_data[*] cdf_out_ready}]
set_input_delay {*}$main_clock -min 0 [get_ports {cdf_in_valid cdf_in_data[*] cdf_out_ready}]
set_output_delay {*}$main_clock -max 500 [get_ports {cdf_in_ready cdf_out_valid cdf_out_data[*]}]
set_output_delay {*}$main_clock -min 0 [get_ports {cdf_in_ready cdf_out_valid cdf_out_data[*]}]

# commands
set_input_delay {*}$main_clock -max 560 [get_ports {cmd_valid cmd_data[*] cmd_res_ready}]
set_input_delay {*}$main_clock -min 0 [get_ports {cmd_valid cmd_data[*] cmd_res_ready}]
set_output_delay {*}$main_clock -max 560 [get_ports {cmd_ready cmd_res_valid cmd_res_data[*]}]
set_output_delay {*}$main_clock -min 0 [get_ports {cmd_ready cmd_res_valid cmd_res_data[*]}]

# coefficients
set_input_delay {*}$main_clock -max 625 [get_ports coef_ready]
set_input_delay {*}$main_clock -min 0 [get_ports coef_ready]
set_output_delay {*}$main_clock -max 625 [get_ports {coef_valid coef_data[*]}]
set_output_delay {*}$main_clock -min 0 [get_ports {coef_valid coef_data[*]}]

# register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# scan ports, chains 0 to 21 on clk and chains 22 and 23 on ring_clk
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend main_scan_in scan_in\[$chain\]
  lappend main_scan_out scan_out\[$chain\]
}
set_input_delay {*}$main_clock -max 500 [get_ports [concat scan_en $main_scan_in]]
set_input_delay {*}$main_clock -min 0 [get_ports [concat scan_en $main_scan_in]]
set_output_delay {*}$main_clock -max 500 [get_ports $main_scan_out]
set_output_delay {*}$main_clock -min 0 [get_ports $main_scan_out]
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[22] scan_out[23]}]

# reset pins
set_input_delay {*}$main_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# The reset pins are asynchronous and go straight into their two-stage
# synchronizers, so only the wire to the first stage is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Asynchronous inputs have no hold relation to the sampling clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# The ring request and the main reset reach ring_clk through cdec_sync, and
# the request fields and response data are held stable for the whole
# handshake. The delay is bounded to one clk period to keep the crossing skew
# well inside the synchronizer time.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The acknowledge and the held response cross back the same way.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# A crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Same for the crossing back into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
