# Mean clock latency at the sinks of a routed level, read with the ORFS settings, at the first of CORNERS, from the
# copy that the views are written from (JFP_VIEW_SOURCE, which the build sets)

JFP_LATENCY_FILE ?= $(RESULTS_DIR)/$(DESIGN_NAME)_latency.txt

.PHONY: jfp-sink-latency
jfp-sink-latency:
	JFP_LATENCY_FILE=$(JFP_LATENCY_FILE) JFP_VIEW_SOURCE=$(JFP_VIEW_SOURCE) $(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/sink_latency.tcl
