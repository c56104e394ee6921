# ECO stream-out, run inside the ORFS makefile so that its variables apply.
# It streams 7_eco.def from the results folder, as the final stage streams
# 6_final.def, so that the layer file finds its LEFs.

.PHONY: do-eco-gds
do-eco-gds:
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/7_eco.def \
	  -rd in_files="$(GDSOAS_FILES)" \
	  -rd seal_file="" \
	  -rd out_file=$(RESULTS_DIR)/7_eco.gds \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/7_eco_gds.log 2>&1
