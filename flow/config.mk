# Soure-CDEC settings for OpenROAD-flow-scripts

# common
CDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CDEC_ROOT

export DESIGN_NAME = cdec
export PLATFORM = asap7
export PLATFORM_DIR = $(CDEC_ROOT)/build/flow/platform/asap7
export WORK_HOME = $(CDEC_ROOT)/build/flow

export NUM_CORES = 8
export SDC_FILE = $(CDEC_ROOT)/constraints/cdec_flow.sdc

export CDEC_MACROS = fakeram_256x64 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(CDEC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CDEC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The SRAM views are typical only, so the same files serve both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ASAP7_USE_VT = LVT SLVT
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE :=
# FSM extraction re-encodes and renames state registers, which leaves the
# netlist's registers without partners in the RTL for the sign-off's
# comparison of next states. For the same reason no flop is merged into a
# memory read port. The command queue's size decode is read as a ROM, and
# the merge moves it ahead of the command register.
export SYNTH_ARGS = -noabc -nofsm -nordff

# floorplan
export PRE_FLOORPLAN_TCL = $(CDEC_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(CDEC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(CDEC_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CDEC_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PRE_PDN_TCL = $(CDEC_ROOT)/flow/reserve_m7.tcl
export PDN_TCL = $(CDEC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(CDEC_ROOT)/flow/pdn_stacks.tcl

# placement
# At 0.55 the cells packed into islands and left the west and south-west
# empty, and the first detailed-route pass left 15,000 markers, most of them
# M2 end-of-line and keep-out rules beside pins.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(CDEC_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(CDEC_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(CDEC_ROOT)/flow/place_connect.tcl
# clock tree
# The tree is built from BUFx12 with clock gates balanced against free
# branches. Timing repair runs in POST_CTS_TCL, after the constraints are
# read again with the tree in place.
export LAYER_PARASITICS_FILE = $(CDEC_ROOT)/flow/parasitics.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(CDEC_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(CDEC_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 15 ps on the flow's parasitics. At 5 ps the routed
# layout still missed 10 scan links at FF by up to 4.6 ps on the sign-off
# extraction, so the two extractions differ by up to 9.6 ps on short links.
export HOLD_SLACK_MARGIN = 15

# Setup is repaired to 20 ps. On the global-route parasitics, read with the
# sign-off constraints, the first layout with these margins was 20.3 ps
# short where the flow's own view after repair was met.
export SETUP_SLACK_MARGIN = 20

# Repair keeps slew 25% under the 320 ps limit and load 20% under each pin's
# limit, for the same reason. A ring node branch of scan_en reached 472 ps on
# the sign-off extraction with nothing flagged in the flow.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# Timing repair keeps the input port buffers, so that no port drives a cell
# inside the block directly.
export SKIP_BUFFER_REMOVAL = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CDEC_ROOT)/flow/grt_pre.tcl

# finishing
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
