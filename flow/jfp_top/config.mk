# Jackfruit-FP top

export DESIGN_NAME = jfp_top
export DESIGN_NICKNAME = jfp_top
JFP_MACROS = fakeram7_64x256 fakeram_256x128
JFP_BUILD = $(WORK_HOME)/jfp_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources
JFP_FILE_LIST ?= $(JFP_ROOT)/rtl/files_top.f
include $(JFP_ROOT)/flow/sources.mk
# The tile comes in as a macro, so its own sources stay out of the top's synthesis.
export VERILOG_FILES := $(filter-out $(JFP_ROOT)/rtl/tile/%,$(VERILOG_FILES))

# hardened tile
# The tile is read as a macro from its own run's abstract. Its RTL stays out of synthesis.
JFP_TILE_VIEWS ?= $(WORK_HOME)/jfp_tile/abstract
export ADDITIONAL_LEFS += $(JFP_TILE_VIEWS)/jfp_tile.lef
export ADDITIONAL_LIBS += $(JFP_TILE_VIEWS)/jfp_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(JFP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(JFP_TILE_VIEWS)/jfp_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(JFP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(JFP_TILE_VIEWS)/jfp_tile_fast.lib
export SYNTH_BLACKBOXES = jfp_tile

# layout
include $(JFP_ROOT)/flow/jfp_top/layout.mk
