# Global routing of a level whose spine keeps some overflow, read with the ORFS settings

.PHONY: jfp-global-route
jfp-global-route:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/global_route_$(DESIGN_NAME).tcl
