# Metal-only ECO on a routed database, with gates and flops on free spares

METAL_START ?= build/flow/results/asap7/cdec/base/7_eco.odb
METAL_EDITS ?=
METAL_OUT ?= build/metal
# sign-off SPEF (SS.spef, FF.spef) for the timing before the edits
METAL_SPEF_DIR ?=
# the specification's bound for a spare of every kind (Spare cells), um
METAL_SPARE_DISTANCE ?= $(SPARE_BOUND_UM)

metal_eco = env METAL_START=$(METAL_START) METAL_SPEF_DIR=$(METAL_SPEF_DIR) \
  METAL_SPARE_DISTANCE=$(METAL_SPARE_DISTANCE) bash flow/metal_eco.sh

.PHONY: metal-eco metal-eco-fault-kind metal-eco-fault-move do-metal-gds

metal-eco:
	@test -n "$(METAL_EDITS)" || { echo "metal-eco: METAL_EDITS names no edit list" >&2; exit 1; }
	METAL_EDITS=$(METAL_EDITS) METAL_OUT=$(METAL_OUT) $(metal_eco)
	@cat $(METAL_OUT)/metal_eco.txt

# The stage must stop on each bad list with its own message and leave no
# database, netlist or GDS.
metal_eco_fault = @mkdir -p build; \
  if METAL_EDITS=tests/cases/$(1).edits METAL_OUT=build/$(1) $(metal_eco) > build/$(1).txt 2>&1; then \
    echo "$@: the stage passed $(1).edits" >&2; exit 1; fi; \
  grep -h '^\[ERROR' build/$(1).txt; \
  grep -q '$(2)' build/$(1).txt || { echo "$@: no $(2) message" >&2; exit 1; }; \
  test -z "$$(ls build/$(1)/cdec.* 2> /dev/null)" || { echo "$@: build/$(1) holds products" >&2; exit 1; }

metal-eco-fault-kind:
	$(call metal_eco_fault,metal_eco_bad_kind,FLW-0997)

metal-eco-fault-move:
	$(call metal_eco_fault,metal_eco_bad_move,FLW-0945)

# GDS of the new revision, run inside the ORFS makefile so that its variables
# apply. The DEF lies in RESULTS_DIR, from which the layer file finds its LEFs.
do-metal-gds:
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/cdec.def \
	  -rd in_files="$(GDSOAS_FILES)" \
	  -rd seal_file="" \
	  -rd out_file=$(RESULTS_DIR)/cdec.gds \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/metal_eco_gds.log 2>&1
