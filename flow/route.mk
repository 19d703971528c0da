# Global routing of a level whose spine keeps some overflow, read with the ORFS settings

# The stage's repair takes the post-route repair's settings.
include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk
JFP_GRT_REPAIR ?= 0
export JFP_GRT_REPAIR

.PHONY: jfp-global-route
jfp-global-route:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/global_route_$(DESIGN_NAME).tcl
