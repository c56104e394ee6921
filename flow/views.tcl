# Hand-off views of the final database at one corner (CDEC_CORNER)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CDEC_FINAL).odb
set views $::env(CDEC_VIEWS)
set corner $::env(CDEC_CORNER)

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cdec_$corner.spef
read_spef $views/cdec_$corner.spef

# timing view
# The constraints are the functional ones without the outside driver, which
# write_timing_model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $views/cdec_views.sdc
write_timing_model -library_name cdec_$corner -cell_name cdec $views/cdec_$corner.lib

# abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cdec.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/cdec.v
}
