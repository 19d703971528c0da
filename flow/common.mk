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

# layout
# The layout settings are kept apart, so that changing them never reruns synthesis.
include $(JFP_ROOT)/flow/layout.mk
