# Jackfruit-FP flow settings shared by both levels

JFP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
JFP_SCRIPTS = $(JFP_ROOT)/flow/scripts
export JFP_ROOT

# kit
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# macro views
# The kit's views are read in place. All three macros have only a typical view, which serves both corners.
JFP_MACROS ?=
export ADDITIONAL_LEFS += $(foreach macro,$(JFP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(JFP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
# Synthesis maps at the slow corner. The flow repairs at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# constraints
# The flow reads a wrapper that sources the committed functional SDC with the test controls left free.
export SDC_FILE = $(JFP_BUILD)/flow.sdc
export JFP_SDC = $(SDC_FILE)

# floorplan
export CORE_MARGIN = 1.08
export PLACE_DENSITY = 0.60
export JFP_MACRO_HALO = 1.0
export MACRO_ROWS_HALO_X = $(JFP_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(JFP_MACRO_HALO)
export POST_FLOORPLAN_TCL = $(JFP_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(JFP_SCRIPTS)/macros_$(DESIGN_NAME).tcl
export PDN_TCL = $(JFP_SCRIPTS)/pdn_$(DESIGN_NAME).tcl

# scan
# Flops are swapped to scan flops after the floorplan. Stitching by location is sourced after global placement
# once JFP_SCAN_STITCH_TCL names a script.
export JFP_SCAN_EXCLUDE ?=
export JFP_SCAN_STITCH_TCL ?=

# placement
export POST_GLOBAL_PLACE_TCL = $(JFP_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(JFP_SCRIPTS)/post_detail_place.tcl
export JFP_CHECK_FLOORPLAN = $(JFP_ROOT)/scripts/flow/check_floorplan.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(JFP_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export JFP_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
