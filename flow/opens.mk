# Open repair of a routed level, read with the ORFS settings

JFP_OPENS_ROUNDS ?= 2
export JFP_OPENS_ROUNDS
# reach from a violation to the macro pins whose nets are routed again, um
JFP_OPENS_MACRO_REACH ?= 1
export JFP_OPENS_MACRO_REACH
JFP_ECO_ROUTE_ITERATIONS ?= 20
export JFP_ECO_ROUTE_ITERATIONS
JFP_ECO_GRT_ARGS ?=
export JFP_ECO_GRT_ARGS

.PHONY: jfp-repair-opens
jfp-repair-opens:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/repair_opens.tcl
	if [ $(RESULTS_DIR)/6_1_fill.odb -nt $(RESULTS_DIR)/6_final.odb ]; then \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-6_report; fi
