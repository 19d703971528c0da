# Jackfruit-FP tile

export DESIGN_NAME = jfp_tile
export DESIGN_NICKNAME = jfp_tile
JFP_MACROS = fakeram7_256x32
JFP_BUILD = $(WORK_HOME)/jfp_tile

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources
JFP_FILE_LIST ?= $(JFP_ROOT)/rtl/files_tile.f
include $(JFP_ROOT)/flow/sources.mk

# floorplan
# The outline is sized from the scan netlist at 54% (cells, taps and banks over the core), with the spine edge at
# the south and wide enough for its pins.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.8
export JFP_TILE_UTILIZATION = 54
export JFP_BANK_CHANNEL = 10.0

# routing
export MAX_ROUTING_LAYER = M5
