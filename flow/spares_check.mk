# Spare-cell checks, included by the Makefile

SPARES := build/flow/spares
SPARES_PLAN := build/flow/spares_plan.txt
SPARES_FIRST = $(RESULTS)/4_cts.odb
SPARES_ROUTED = $(RESULTS)/$(CDEC_FINAL).odb
SPARES_DAMAGE = env DAMAGE=$(1) DAMAGE_FROM=$(2) DAMAGE_TO=$(SPARES)/$(3).odb $(4) \
  openroad -no_init -no_splash -exit flow/damage_spares.tcl > $(SPARES)/$(3).log 2>&1

# The metal revision's database and its list of used spares, one name a line
SPARES_METAL_DB ?=
SPARES_USED ?=

# The bound is the "of every kind within N um" of the specification's Spare
# cells section.
SPARE_BOUND_UM ?= $(shell awk '/^Spare cells$$/ { inside = 1; next } \
  inside && /^[-=~^]+$$/ && lines > 1 { exit } \
  inside { lines++ } \
  inside && match($$0, /kind within [0-9.]+ um/) { print substr($$0, RSTART + 12, RLENGTH - 15); exit }' doc/spec.rst)

.PHONY: check-spares-cts check-spares-grt check-spares-route check-spares-finish check-spares-eco check-spares-metal \
  check-spares-fault spare-distance spare-distance-fault spare-scan-fault spares-faults

# presence after each stage
spares_cts := 4_cts
spares_grt := 5_1_grt
spares_route := 5_route
spares_finish := 6_final
spares_eco := 7_eco

check-spares-cts check-spares-grt check-spares-route check-spares-finish check-spares-eco: check-spares-%:
	@mkdir -p $(SPARES)
	@scripts/check_spares.tcl $(RESULTS)/$(spares_$*).odb $(SPARES_PLAN) > $(SPARES)/check_$*.txt 2>&1; \
	  status=$$?; cat $(SPARES)/check_$*.txt; exit $$status

check-spares-metal:
	@mkdir -p $(SPARES)
	@test -n "$(SPARES_METAL_DB)" -a -n "$(SPARES_USED)" || { echo "FAIL check_spares: SPARES_METAL_DB and SPARES_USED must be set"; exit 1; }
	@scripts/check_spares.tcl $(SPARES_METAL_DB) $(SPARES_PLAN) $(SPARES_USED) > $(SPARES)/check_metal.txt 2>&1; \
	  status=$$?; cat $(SPARES)/check_metal.txt; exit $$status

# The presence check must fail on a copy with one spare each moved, resized,
# removed, unfixed, driving a net, without dont_touch and on a chain. With
# the chained flop listed as used, its chain line must pass.
check-spares-fault:
	@mkdir -p $(SPARES)
	$(call SPARES_DAMAGE,cells,$(SPARES_FIRST),cells)
	-scripts/check_spares.tcl $(SPARES)/cells.odb $(SPARES_PLAN) > $(SPARES)/check_fault.txt 2>&1
	@grep -E "^FAIL" $(SPARES)/check_fault.txt
	@grep -q "^check_spares: FAIL" $(SPARES)/check_fault.txt
	@for line in "present: .*spare_g02_buf" "masters: .*spare_g01_inv" "places: .*spare_g01_nand2" "status: .*spare_g03_or2" \
	    "outputs: .*spare_g04_and2" "dont-touch: .*spare_g05_xor2" "chains: .*spare_g00_sdfh"; do \
	  grep -q "^FAIL $$line" $(SPARES)/check_fault.txt || { echo "FAIL check-spares-fault: no FAIL $$line"; exit 1; }; \
	done
	echo spare_g00_sdfh > $(SPARES)/used_fault.txt
	-scripts/check_spares.tcl $(SPARES)/cells.odb $(SPARES_PLAN) $(SPARES)/used_fault.txt > $(SPARES)/check_fault_used.txt 2>&1
	@grep -q "^PASS chains" $(SPARES)/check_fault_used.txt
	@grep -q "^check_spares: FAIL" $(SPARES)/check_fault_used.txt

# distance bound on the routed layout
spare-distance:
	@mkdir -p $(SPARES)
	@scripts/spare_distance.tcl $(SPARES_ROUTED) '$(SPARE_BOUND_UM)' > $(SPARES)/distance.txt 2>&1; \
	  status=$$?; cat $(SPARES)/distance.txt; exit $$status

# The distance check must fail at a 5 um bound, and at the specification's
# bound on a copy that keeps a single xor2 spare.
spare-distance-fault:
	@mkdir -p $(SPARES)
	-scripts/spare_distance.tcl $(SPARES_ROUTED) 5 > $(SPARES)/distance_5um.txt 2>&1
	@grep -q "^spare_distance: FAIL (13 failed)" $(SPARES)/distance_5um.txt
	$(call SPARES_DAMAGE,drop,$(SPARES_ROUTED),drop)
	-scripts/spare_distance.tcl $(SPARES)/drop.odb '$(SPARE_BOUND_UM)' > $(SPARES)/distance_drop.txt 2>&1
	@grep -E "^FAIL xor2|^spare_distance" $(SPARES)/distance_drop.txt
	@grep -q "^FAIL xor2 .* 1 free spares" $(SPARES)/distance_drop.txt
	@grep -q "^spare_distance: FAIL" $(SPARES)/distance_drop.txt

# Every script that collects scan flops or judges registers must leave the
# free spares out and fail on a copy with spare_g00_sdfh on a clk chain. Each
# runs on the database that the flow or the sign-off run gives it: the first
# one with spares for the flow's scripts, the routed one with its SPEF and
# netlist for the sign-off's. The unchanged databases are run as controls.
# The cts stage's own run is the control of the ordering, and the stitching
# runs before the spares exist. The clock check's control only has to reach
# its skew figures, since its targets are judged by the sign-off run.
spare-scan-fault:
	@mkdir -p $(SPARES)
	$(call SPARES_DAMAGE,chain,$(SPARES_FIRST),chain)
	$(call SPARES_DAMAGE,chain,$(SPARES_ROUTED),chain_routed,DAMAGE_NETLIST=$(SPARES)/chain_routed.v)
	$(call SPARES_DAMAGE,none,$(SPARES_ROUTED),routed,DAMAGE_NETLIST=$(SPARES)/routed.v)

	-env CDEC_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -db $(SPARES)/chain.odb flow/scan_stitch.tcl > $(SPARES)/scan_stitch.txt 2>&1
	-env CDEC_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -db $(SPARES)/chain.odb flow/scan_order.tcl > $(SPARES)/scan_order.txt 2>&1
	rm -f $(SPARES)/check_place.txt $(SPARES)/check_place_clean.txt
	-$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RESULTS_DIR=$(abspath $(SPARES)) CDEC_DB=chain.odb CDEC_REPORT=$(abspath $(SPARES)/check_place.txt) \
	  RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=spares_check_place run > /dev/null 2>&1
	-$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RESULTS_DIR=$(abspath $(dir $(SPARES_FIRST))) CDEC_DB=$(notdir $(SPARES_FIRST)) \
	  CDEC_REPORT=$(abspath $(SPARES)/check_place_clean.txt) RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=spares_check_place_clean run > /dev/null 2>&1
	-PLACED_ODB=$(SPARES)/chain.odb $(CHECK_FLOORPLAN) > $(SPARES)/check_floorplan.txt 2>&1
	-PLACED_ODB=$(SPARES_FIRST) $(CHECK_FLOORPLAN) > $(SPARES)/check_floorplan_clean.txt 2>&1
	-scripts/check_clocks.tcl $(SPARES)/chain_routed.odb $(ECO_SPEF)/SS.spef > $(SPARES)/check_clocks.txt 2>&1
	-scripts/check_clocks.tcl $(SPARES)/routed.odb $(ECO_SPEF)/SS.spef > $(SPARES)/check_clocks_clean.txt 2>&1
	-scripts/sim_scan_shift.sh $(SPARES)/chain_routed.v > $(SPARES)/sim_scan_shift.txt 2>&1
	-scripts/sim_scan_shift.sh $(SPARES)/routed.v > $(SPARES)/sim_scan_shift_clean.txt 2>&1

	@failed=0; \
	for entry in "scan_stitch FLW-0994.*spare_g00_sdfh" "scan_order FLW-0995.*spare_g00_sdfh" \
	    "check_place ^FAIL spare flops on a scan chain: .*spare_g00_sdfh" "check_floorplan ^FAIL scan: .*spare_g00_sdfh" \
	    "check_clocks ^FAIL .*spare_g00_sdfh" "sim_scan_shift ^FAIL sim_scan_shift: [0-9]* errors" \
	    "check_place_clean ^PASS" "check_floorplan_clean ^PASS scan:" \
	    "check_clocks_clean register skew at SS" "sim_scan_shift_clean ^PASS sim_scan_shift"; do \
	  report=$(SPARES)/$${entry%% *}.txt; \
	  if grep -q "$${entry#* }" $$report; then \
	    echo "PASS $${entry%% *}"; \
	  else \
	    echo "FAIL $${entry%% *}: no '$${entry#* }' in $$report"; failed=1; \
	  fi; \
	done; \
	exit $$failed

spares-faults: check-spares-fault spare-distance-fault spare-scan-fault
