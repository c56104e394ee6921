# Qualification change of the metal-only ECO stage

ECO_BUILD := build/eco
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-qualify eco-rtl eco-synth eco-metal eco-views

# patched RTL copy
# The copy is laid anew on every run because it is cheap, and the synthesis
# stamp then follows its content.
eco-rtl:
	@rm -rf $(ECO_BUILD)/rtl
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl $(ECO_BUILD)/rtl
	@patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_BUILD) < eco/qualify.patch

# synthesis of the copy with the release's settings, for equiv
eco-synth: tech eco-rtl
	@$(STAGE) eco-synth tech flow/config.mk@common flow/config.mk@synthesis $(ECO_RTL) -- \
	  $(ORFS) WORK_HOME=$(abspath $(ECO_BUILD)/flow) DONT_USE_CELLS='$(DONT_USE_SYNTH)' VERILOG_FILES='$(ECO_RTL)' \
	  VERILOG_INCLUDE_DIRS='$(INCLUDE_DIRS)' clean_synth do-yosys-canonicalize do-yosys

# metal revision of the release database
# The stage times the edits on global-route estimates, and the slack before
# and after is the two sign-off runs', so that the revision does not depend
# on the release's sign-off run and can be built ahead of it. The stamp is
# dropped when the revision is gone, since the stage would otherwise call it
# up to date.
eco-metal: eco
	@[ -s $(ECO_BUILD)/metal/cdec.gds ] || rm -f build/flow/stamps/eco-metal.sha
	@$(STAGE) eco-metal eco eco/qualify.edits flow/metal_eco.mk flow/metal_eco.sh flow/metal_eco.tcl -- \
	  $(MAKE) --no-print-directory metal-eco METAL_START=$(RESULTS)/7_eco.odb METAL_EDITS=eco/qualify.edits \
	  METAL_OUT=$(ECO_BUILD)/metal

# hand-off views of the metal revision
eco-views: eco-metal
	@[ -s $(ECO_BUILD)/views/cdec.gds ] || rm -f build/flow/stamps/eco-views.sha
	@$(STAGE) eco-views eco-metal flow/views.sh flow/views.tcl flow/handoff_sdc.tcl scripts/check_m7.tcl \
	  scripts/memory_list.tcl constraints/cdec_func.sdc constraints/cdec_shift.sdc -- \
	  env CDEC_FINAL_ODB=$(ECO_BUILD)/metal/cdec.odb NUM_CORES=4 bash flow/views.sh $(ECO_BUILD)/views

# sign-off run and own checks of the metal revision
eco-qualify: eco-synth eco-views
	env SPARE_BOUND_UM='$(SPARE_BOUND_UM)' bash eco/qualify.sh

.PHONY: eco-lockstep eco-lockstep-fault

# lockstep simulation of the patched RTL and the metal revision
eco-lockstep: eco-rtl eco-metal
	sh eco/lockstep.sh $(ECO_BUILD)/rtl $(ECO_BUILD)/metal/cdec.v $(ECO_BUILD)/lockstep

# The simulation must fail on a revision whose ERROR[4] set term never fires,
# here with A2 of the set term's AO21 moved from not-reset to the tie net.
LOCKSTEP_FAULT := $(ECO_BUILD)/lockstep_fault
eco-lockstep-fault: eco-rtl eco-metal
	@mkdir -p $(LOCKSTEP_FAULT)
	@sed '/ spare_g11_ao21 (/{n;s/\.A2(net9883)/.A2(spare_g11_low)/}' $(ECO_BUILD)/metal/cdec.v > $(LOCKSTEP_FAULT)/cdec.v
	@! cmp -s $(ECO_BUILD)/metal/cdec.v $(LOCKSTEP_FAULT)/cdec.v || { echo "$@: no spare_g11_ao21 with A2 on net9883" >&2; exit 1; }
	@if sh eco/lockstep.sh $(ECO_BUILD)/rtl $(LOCKSTEP_FAULT)/cdec.v $(LOCKSTEP_FAULT)/work > $(LOCKSTEP_FAULT)/lockstep.txt 2>&1; then \
	  echo "$@: the lockstep simulation passed the damaged netlist" >&2; exit 1; fi
	@grep -E '^(lockstep|FAIL)' $(LOCKSTEP_FAULT)/lockstep.txt
	@grep -q '^FAIL eco_lockstep: [0-9]* output mismatches' $(LOCKSTEP_FAULT)/lockstep.txt \
	  || { echo "$@: the lockstep simulation failed for another reason" >&2; exit 1; }
