# Jackfruit-FP layout settings shared by both levels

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
# Flops are swapped to scan flops after the floorplan and stitched by location after global placement.
export JFP_SCAN_EXCLUDE ?=
export JFP_SCAN_STITCH_TCL = $(JFP_SCRIPTS)/scan_stitch.tcl
export JFP_SYNC_FIRST_STAGES = *first_stage*

# placement
export POST_GLOBAL_PLACE_TCL = $(JFP_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(JFP_SCRIPTS)/post_detail_place.tcl
export JFP_CHECK_FLOORPLAN = $(JFP_ROOT)/scripts/flow/check_floorplan.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# The clock tree and later stages take their settings from backend.mk, which reruns only those stages.
include $(JFP_ROOT)/flow/backend.mk
