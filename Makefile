# Soure-CDEC build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INCLUDE_DIRS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

RESULTS := build/flow/results/asap7/cdec/base
REPORTS := build/flow/reports/asap7/cdec/base
LOGS := build/flow/logs/asap7/cdec/base
STAGE := flow/stage.sh
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk

# The platform's DONT_USE_CELLS is replaced here, on the command line. DFFHQx4
# and DFFLQx4 have no scan twin, so flops map to DFFHQN and DFFLQN and are
# swapped for SDFH and SDFL later. Synthesis maps to LVT alone, and SLVT comes
# only from timing repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_SL

TOOLS := build/flow/tools.txt
SDC := constraints/cdec_flow.sdc constraints/cdec_func.sdc

.PHONY: all tech tech-check synth floorplan place report-place check-floorplan check-floorplan-fault check-handoff-sdc-fault \
  sim-scan-shift-fault scan-limit-fault first-stage-fault probe-faults sim-rate-fault ci clean-flow \
  cts grt route finish eco views report-cts report-grt report-route signoff

all: place

# technology set-up
$(TOOLS): FORCE
	@mkdir -p $(dir $@)
	@{ openroad -version; yosys -V; find $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/asap7 -type f -printf '%P %s\n' | sort; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

tech: $(TOOLS)
	@$(STAGE) tech - flow/tech.sh $(TOOLS) -- bash flow/tech.sh build/flow/platform/asap7

tech-check: tech
	bash flow/tech_check.sh build/flow/platform/asap7 build/flow/tech_check

# synthesis: Yosys from the RTL, then the netlist with the flow's constraints
synth: tech
	@$(STAGE) yosys tech flow/config.mk@common flow/config.mk@synthesis $(RTL) -- \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' VERILOG_FILES='$(RTL)' VERILOG_INCLUDE_DIRS='$(INCLUDE_DIRS)' \
	  clean_synth do-yosys-canonicalize do-yosys
	@$(STAGE) synth yosys $(SDC) -- sh -c "cp constraints/cdec_flow.sdc $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-1_synth"
	@grep -E "Chip area|cells$$" build/flow/reports/asap7/cdec/base/synth_stat.txt | tail -2

# floorplan, macros, pins, keep-outs, reserved M7 tracks, power grid, scan flops
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/reserve_m7.tcl flow/pdn.tcl flow/pdn_stacks.tcl

floorplan: synth
	@$(STAGE) floorplan synth flow/config.mk@floorplan $(FLOORPLAN_SCRIPTS) -- \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_floorplan do-floorplan

# placement and scan stitching
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/spare_chains.tcl flow/place_repair.tcl flow/place_connect.tcl

place: floorplan
	@$(STAGE) place floorplan flow/config.mk@placement $(PLACE_SCRIPTS) -- \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_place do-place
	@$(STAGE) place-check place flow/check_place.tcl flow/spare_chains.tcl $(SDC) -- $(call orfs_run,flow/check_place.tcl,3_place.odb,place_check.txt)
	@cat build/flow/place_check.txt
	@$(MAKE) --no-print-directory report-place

# placed timing at SS and FF with the functional constraints
report-place:
	@$(STAGE) report-place place flow/report_timing.tcl $(SDC) -- $(call orfs_run,flow/report_timing.tcl,3_place.odb,place_timing.txt)
	@sed -n '1,/^worst paths/p' build/flow/place_timing.txt

# clock tree, with SRAM clocks on register leaves and repair at SS and FF
CTS_SCRIPTS := flow/parasitics.tcl flow/cts_pre.tcl flow/spares.tcl flow/spare_chains.tcl flow/cts_post.tcl flow/scan_order.tcl flow/delay_cells.tcl flow/delay_padding.tcl

cts: place
	@$(STAGE) cts place 'flow/config.mk@clock tree' $(CTS_SCRIPTS) $(SDC) -- \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_cts do-cts
	@$(MAKE) --no-print-directory check-spares-cts
	@$(MAKE) --no-print-directory report-cts

report-cts:
	@$(STAGE) report-cts cts flow/report_timing.tcl $(SDC) -- $(call orfs_run,flow/report_timing.tcl,4_cts.odb,cts_timing.txt)
	@cat $(REPORTS)/4_clocks.txt
	@sed -n '1,/^worst paths/p' build/flow/cts_timing.txt

# global route with antenna repair, timing repair on its parasitics
grt: cts
	@$(STAGE) grt cts flow/config.mk@routing flow/grt_pre.tcl flow/delay_cells.tcl flow/delay_padding.tcl $(SDC) -- \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_route do-grt
	@$(MAKE) --no-print-directory check-spares-grt
	@$(MAKE) --no-print-directory report-grt

report-grt:
	@grep -E "^\[INFO GRT-0(096|101|102|103)\]|Total|overflow" $(LOGS)/5_1_grt.log | tail -20
	@$(STAGE) report-grt grt flow/report_timing.tcl $(SDC) -- $(call orfs_run,flow/report_timing.tcl,5_1_grt.odb,grt_timing.txt)
	@sed -n '1,/^worst paths/p' build/flow/grt_timing.txt

# detailed route and fill cells
route: grt
	@$(STAGE) route grt flow/config.mk@routing -- \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(MAKE) --no-print-directory check-spares-route

# final database, netlist and GDS
finish: route
	@$(STAGE) finish route flow/config.mk@finishing -- \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_finish do-finish do-gds
	@$(MAKE) --no-print-directory check-spares-finish

# ECO on the final database at SS, TT and FF. It reads the sign-off run's
# SPEF when there is one, and passes the database through when nothing is
# below its margins.
ECO_SPEF ?= build/signoff_results/signoff/parasitics

eco: finish
	@$(STAGE) eco finish flow/eco.sh flow/eco.tcl flow/clock_branches.tcl flow/delay_cells.tcl flow/delay_padding.tcl flow/eco_gds.mk -- \
	  env DONT_USE_CELLS='$(DONT_USE)' bash flow/eco.sh $(ECO_SPEF)
	@cat build/flow/eco.txt
	@$(MAKE) --no-print-directory check-spares-eco

# hand-off views under build/views from the final database, each Liberty in a
# session of one corner; CDEC_FINAL=6_final takes the finish stage's instead.
# The SDC of each mode and corner is checked against the source SDC, and the
# extraction against the sign-off run's when that run was on the same
# database. The copies in views/ are checked against these by every sign-off
# run.
VIEWS := build/views
CDEC_FINAL ?= 7_eco
SIGNOFF_LAYOUT := build/signoff_results/signoff/layout/final.odb
VIEW_INPUTS := flow/views.tcl flow/views.sh flow/handoff_sdc.tcl scripts/check_m7.tcl scripts/memory_list.tcl \
  constraints/cdec_func.sdc constraints/cdec_shift.sdc signoff/cdec.toml \
  $(wildcard $(SIGNOFF_LAYOUT) $(ECO_SPEF)/SS.spef $(ECO_SPEF)/TT.spef $(ECO_SPEF)/FF.spef)

# The stamp is dropped when the views are gone, since the stage would
# otherwise call them up to date.
views: eco
	@[ -s $(VIEWS)/cdec.gds ] || rm -f build/flow/stamps/views.sha
	@$(STAGE) views eco $(VIEW_INPUTS) -- env CDEC_FINAL=$(CDEC_FINAL) NUM_CORES=4 bash flow/views.sh $(VIEWS)

# Every stage from the RTL to the ECO's GDS, the views, then the sign-off run
# and the own checks. The stage stamps rebuild whatever a clean checkout lacks,
# and the views are built first, so that the run compares views/ with them.
signoff: views
	bash flow/signoff.sh

# An own script in the flow's environment, on a database of RESULTS: ORFS's run
# target hides the exit code, so the script's report must exist and pass.
orfs_run = sh -c "rm -f build/flow/$(3); \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE)' CDEC_DB=$(2) CDEC_REPORT=build/flow/$(3) \
  RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(3)) run >/dev/null; \
  test -s build/flow/$(3) && ! grep -q '^FAIL' build/flow/$(3)"

# floorplan and scan targets
# CI runs them on the placed database, the sign-off on the final one and the
# metal-only ECO qualification on its revision, since the clock tree stage
# cuts the clk chains again and a metal revision adds flops.
ROUTING_LAYERS = $(shell $(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER | sed 's/: /=/')
CHECK_FLOORPLAN = env $(ROUTING_LAYERS) FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
CHECK_FLOORPLAN_ODB ?= $(RESULTS)/3_place.odb

check-floorplan:
	PLACED_ODB=$(CHECK_FLOORPLAN_ODB) $(CHECK_FLOORPLAN)

# The same check must fail, by its own verdict, on a copy with a pin moved, a
# channel blockage removed, the die widened, a wire on M8, and chains 0 and 22
# lengthened to 216 flops.
check-floorplan-fault:
	DAMAGE_FROM=$(CHECK_FLOORPLAN_ODB) DAMAGE_TO=build/flow/damaged.odb \
	  openroad -no_init -no_splash -exit flow/damage_floorplan.tcl >/dev/null
	DAMAGE=join DAMAGE_FROM=build/flow/damaged.odb DAMAGE_TO=build/flow/damaged.odb \
	  openroad -no_init -no_splash -exit flow/damage_scan.tcl > build/flow/damage_scan.log 2>&1
	-PLACED_ODB=build/flow/damaged.odb $(CHECK_FLOORPLAN) > build/flow/check_floorplan_fault.txt 2>&1
	@grep -E "^FAIL|^check_floorplan" build/flow/check_floorplan_fault.txt
	@grep -q "^check_floorplan: FAIL" build/flow/check_floorplan_fault.txt
	@grep -q "^FAIL outline" build/flow/check_floorplan_fault.txt
	@grep -q "^FAIL pins" build/flow/check_floorplan_fault.txt
	@grep -q "^FAIL layers: .*damaged_m8_net routed on M8" build/flow/check_floorplan_fault.txt
	@grep -q "^FAIL scan: .*chain 0 holds 216 flops, more than 215" build/flow/check_floorplan_fault.txt
	@grep -q "^FAIL scan: .*chain 22 holds 216 flops, more than 215" build/flow/check_floorplan_fault.txt
	@echo "PASS check-floorplan-fault: outline, pins, layers and chains of 216 flops fail"

# The scan shift simulation must fail on a netlist of the final database with
# chains 0 and 22 lengthened to 216 flops, on those two chains alone.
SCAN_FAULT := build/flow/scan_fault

sim-scan-shift-fault:
	@mkdir -p $(SCAN_FAULT)
	DAMAGE=join DAMAGE_FROM=$(RESULTS)/$(CDEC_FINAL).odb DAMAGE_TO=$(SCAN_FAULT)/joined.odb DAMAGE_NETLIST=$(SCAN_FAULT)/joined.v \
	  openroad -no_init -no_splash -exit flow/damage_scan.tcl > $(SCAN_FAULT)/joined.log 2>&1
	-SCAN_WORK=$(SCAN_FAULT)/sim scripts/sim_scan_shift.sh $(SCAN_FAULT)/joined.v > $(SCAN_FAULT)/sim_scan_shift.txt 2>&1
	@grep -E "^(error|result|FAIL|PASS)" $(SCAN_FAULT)/sim_scan_shift.txt
	@grep -q "^FAIL sim_scan_shift: 2 errors," $(SCAN_FAULT)/sim_scan_shift.txt
	@grep -q "^error: chain 0 holds 216 flops, more than 215" $(SCAN_FAULT)/sim_scan_shift.txt
	@grep -q "^error: chain 22 holds 216 flops, more than 215" $(SCAN_FAULT)/sim_scan_shift.txt
	@echo "PASS sim-scan-shift-fault: chains 0 and 22 of 216 flops fail"

# Chain stitching and ordering must stop on copies with enough clk flops
# added that 22 chains need 216 flops each, and get through the unchanged
# databases. Stitching runs on the database before global placement, and
# ordering on the placed one, the databases that the two stages read.
scan-limit-fault:
	@mkdir -p $(SCAN_FAULT)
	DAMAGE=flops DAMAGE_FROM=$(RESULTS)/3_2_place_iop.odb DAMAGE_TO=$(SCAN_FAULT)/stitch.odb \
	  openroad -no_init -no_splash -exit flow/damage_scan.tcl > $(SCAN_FAULT)/stitch.log 2>&1
	DAMAGE=flops DAMAGE_FROM=$(RESULTS)/3_place.odb DAMAGE_TO=$(SCAN_FAULT)/order.odb \
	  openroad -no_init -no_splash -exit flow/damage_scan.tcl > $(SCAN_FAULT)/order.log 2>&1
	-env CDEC_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -db $(SCAN_FAULT)/stitch.odb flow/scan_stitch.tcl > $(SCAN_FAULT)/scan_stitch.txt 2>&1
	-env CDEC_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -db $(SCAN_FAULT)/order.odb flow/scan_order.tcl > $(SCAN_FAULT)/scan_order.txt 2>&1
	env CDEC_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -db $(RESULTS)/3_2_place_iop.odb flow/scan_stitch.tcl > $(SCAN_FAULT)/scan_stitch_clean.txt 2>&1
	env CDEC_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -db $(RESULTS)/3_place.odb flow/scan_order.tcl > $(SCAN_FAULT)/scan_order_clean.txt 2>&1
	@grep -h "FLW-1013" $(SCAN_FAULT)/stitch.log $(SCAN_FAULT)/order.log
	@grep -h "^\[ERROR" $(SCAN_FAULT)/scan_stitch.txt $(SCAN_FAULT)/scan_order.txt
	@grep -h "FLW-0953\] scan chain 23\|FLW-0974" $(SCAN_FAULT)/scan_stitch_clean.txt $(SCAN_FAULT)/scan_order_clean.txt
	@grep -q "^\[ERROR FLW-0951\] scan chain 0 would hold 216 flops, more than 215" $(SCAN_FAULT)/scan_stitch.txt
	@grep -q "^\[ERROR FLW-0983\] [0-9]* clk flops need chains of 216, more than 215" $(SCAN_FAULT)/scan_order.txt
	@test $$(grep -c "FLW-0953" $(SCAN_FAULT)/scan_stitch_clean.txt) -eq 24
	@grep -q "FLW-0974" $(SCAN_FAULT)/scan_order_clean.txt
	@! grep -q "ERROR" $(SCAN_FAULT)/scan_stitch_clean.txt $(SCAN_FAULT)/scan_order_clean.txt
	@echo "PASS scan-limit-fault: stitching and ordering stop on chains of 216 flops and pass the unchanged databases"

# The stitching and the ordering must end no chain on a synchronizer's first
# stage, however deep in the cone of D the crossing lies. A copy of each
# stage's input database makes the flop that ends chain 0 sample a ring_clk
# register through six buffers (flow/damage_scan.tcl, DAMAGE=deep), and the
# stage must then end chain 0 on another flop.
FIRST_STAGE_FAULT := build/flow/first_stage_fault

first-stage-fault:
	@set -e; for entry in scan_stitch:3_2_place_iop scan_order:3_place; do \
	  script=$${entry%%:*}; db=$${entry#*:}; dir=$(FIRST_STAGE_FAULT)/$$script; mkdir -p $$dir; \
	  env CDEC_ROOT=$(CURDIR) CHAIN_SCRIPT=$$script.tcl openroad -no_init -no_splash -exit -db $(RESULTS)/$$db.odb \
	    flow/chain_ends.tcl > $$dir/clean.txt 2>&1 || true; \
	  end=$$(sed -n 's/^chain 0 ends on //p' $$dir/clean.txt); \
	  if [ -z "$$end" ] || [ $$(grep -c '^chain [0-9]* ends on ' $$dir/clean.txt) -ne 24 ] || grep -q ERROR $$dir/clean.txt; then \
	    echo "FAIL first-stage-fault: $$script does not end 24 chains on $$db.odb ($$dir/clean.txt)"; exit 1; fi; \
	  DAMAGE=deep DAMAGE_FLOP="$$end" DAMAGE_FROM=$(RESULTS)/$$db.odb DAMAGE_TO=$$dir/deep.odb \
	    openroad -no_init -no_splash -exit flow/damage_scan.tcl > $$dir/damage.log 2>&1 || true; \
	  if ! grep -q "FLW-1017" $$dir/damage.log || [ ! -s $$dir/deep.odb ]; then \
	    echo "FAIL first-stage-fault: no damaged copy of $$db.odb ($$dir/damage.log)"; exit 1; fi; \
	  env CDEC_ROOT=$(CURDIR) CHAIN_SCRIPT=$$script.tcl openroad -no_init -no_splash -exit -db $$dir/deep.odb \
	    flow/chain_ends.tcl > $$dir/deep.txt 2>&1 || true; \
	  deep=$$(sed -n 's/^chain 0 ends on //p' $$dir/deep.txt); \
	  if [ -z "$$deep" ] || grep -q ERROR $$dir/deep.txt; then \
	    echo "FAIL first-stage-fault: $$script gives no end of chain 0 on the damaged copy ($$dir/deep.txt)"; exit 1; fi; \
	  if [ "$$deep" = "$$end" ]; then \
	    echo "FAIL first-stage-fault: $$script ends chain 0 on $$end, a first stage six buffers deep"; exit 1; fi; \
	  echo "$$script: chain 0 ends on $$end, and on $$deep when $$end is a first stage six buffers deep"; \
	done
	@echo "PASS first-stage-fault: stitching and ordering end no chain on a first stage six buffers deep"

# The SDC check of the views stage must fail on a copy of the functional
# hand-off SDC for SS with the tile inputs' setup budget raised by 10 ps and
# the ring clock's reference pin dropped.
check-handoff-sdc-fault:
	sed -e '/^set_input_delay .* -max 500 \[get_ports {tile_valid /s/-max 500/-max 510/' \
	  -e '/^set ring_clock /s/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS)/cdec_func_ss.sdc > $(VIEWS)/logs/cdec_func_ss_damaged.sdc
	test $$(diff $(VIEWS)/cdec_func_ss.sdc $(VIEWS)/logs/cdec_func_ss_damaged.sdc | grep -c '^>') -eq 2
	rm -f build/flow/check_handoff_sdc_fault.txt
	$(ORFS) WORK_HOME=$(abspath $(VIEWS)/logs) LOG_DIR=$(abspath $(VIEWS)/logs) \
	  CDEC_FINAL_ODB=$(abspath $(RESULTS)/$(CDEC_FINAL).odb) RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_func_ss_damaged \
	  CORNERS=slow CDEC_SPEF="slow $(abspath $(VIEWS)/cdec_slow.spef)" CDEC_MODE=func \
	  CDEC_SDC_READ=$(abspath $(VIEWS)/logs/cdec_func_ss_damaged.sdc) CDEC_SDC_SLACKS=$(abspath $(VIEWS)/logs/sdc_func_ss_damaged.txt) \
	  CDEC_SDC_AGAINST=$(abspath $(VIEWS)/logs/sdc_func_ss_source.txt) \
	  CDEC_SDC_REPORT=$(abspath build/flow/check_handoff_sdc_fault.txt) run >/dev/null
	@grep -E "^handoff_sdc|^FAIL func slow (tile_valid|ring_in_valid) " build/flow/check_handoff_sdc_fault.txt
	@grep -q "^handoff_sdc func SS: FAIL" build/flow/check_handoff_sdc_fault.txt
	@grep -q "^FAIL func slow tile_valid clk setup" build/flow/check_handoff_sdc_fault.txt
	@grep -q "^FAIL func slow ring_in_valid ring_clk setup" build/flow/check_handoff_sdc_fault.txt

# The store probes' fault record: the unchanged probe check must pass on the
# sources and fail on each planted fault (runs/mutants.rst). About 40 minutes.
probe-faults:
	sh scripts/probe_faults.sh

# The rate check must fail, by its own verdict, on a case without its load
# images, on a case whose coefficient file is cut short, on a case that
# expects one symbol more than the block decodes, and on a bench stopped by
# its time limit.
RATE_FAULT := build/checks/sim_rate_fault

sim-rate-fault:
	rm -rf $(RATE_FAULT)
	mkdir -p $(RATE_FAULT)
	cp -r tests/cases/workload $(RATE_FAULT)/missing
	rm $(RATE_FAULT)/missing/cdf_in.hex
	! sh scripts/sim_rate.sh design.json $(RATE_FAULT)/missing $(RATE_FAULT)/work > $(RATE_FAULT)/missing.txt 2>&1
	grep '^FAIL sim_rate: cannot read .*/missing/cdf_in.hex$$' $(RATE_FAULT)/missing.txt
	cp -r tests/cases/workload $(RATE_FAULT)/short
	sed -i '4001,$$d' $(RATE_FAULT)/short/coef.hex
	! sh scripts/sim_rate.sh design.json $(RATE_FAULT)/short $(RATE_FAULT)/work > $(RATE_FAULT)/short.txt 2>&1
	grep '^FAIL sim_rate: case .*/short: coef.hex has 4000 lines, info.hex gives 8420$$' $(RATE_FAULT)/short.txt
	cp -r tests/cases/workload $(RATE_FAULT)/extra
	sed -i '10s/.*/00004a70/' $(RATE_FAULT)/extra/info.hex
	! sh scripts/sim_rate.sh design.json $(RATE_FAULT)/extra $(RATE_FAULT)/work > $(RATE_FAULT)/extra.txt 2>&1
	grep '^FAIL sim_rate: bench 1 errors' $(RATE_FAULT)/extra.txt
	! RATE_TIMEOUT=0.05 sh scripts/sim_rate.sh design.json tests/cases/workload $(RATE_FAULT)/work > $(RATE_FAULT)/timeout.txt 2>&1
	grep '^FAIL sim_rate: the bench stopped (exit 124)' $(RATE_FAULT)/timeout.txt

# CI: function checks, the flow through placement, early sign-off, floorplan check
ci:
	bash flow/ci.sh

clean-flow:
	rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects build/flow/stamps

FORCE:

include flow/spares_check.mk
include flow/metal_eco.mk
include eco/eco.mk
