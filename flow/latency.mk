# Mean clock latency at the sinks of a routed level, read with the ORFS settings, at the first of CORNERS

JFP_LATENCY_FILE ?= $(RESULTS_DIR)/$(DESIGN_NAME)_latency.txt

.PHONY: jfp-sink-latency
jfp-sink-latency:
	JFP_LATENCY_FILE=$(JFP_LATENCY_FILE) $(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/sink_latency.tcl
