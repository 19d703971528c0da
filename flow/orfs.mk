# ORFS with the project's own targets

include $(FLOW_HOME)/Makefile

# check the floorplan of the placed design against its targets
JFP_CHECK_DB ?= $(RESULTS_DIR)/3_place.odb
.PHONY: jfp-check-floorplan
jfp-check-floorplan:
	JFP_CHECK_DB=$(JFP_CHECK_DB) $(OPENROAD_CMD) $(JFP_CHECK_FLOORPLAN)
