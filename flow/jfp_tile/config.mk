# Jackfruit-FP tile

export DESIGN_NAME = jfp_tile
export DESIGN_NICKNAME = jfp_tile
JFP_MACROS = fakeram7_256x32
JFP_BUILD = $(WORK_HOME)/jfp_tile

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources
JFP_FILE_LIST ?= $(JFP_ROOT)/rtl/files_tile.f
include $(JFP_ROOT)/flow/sources.mk

# layout
include $(JFP_ROOT)/flow/jfp_tile/layout.mk
