# Threshold-voltage repair of a routed level, read with the ORFS settings

# The stage reads the open repair's database, which the build keeps as JFP_VT_SOURCE, and writes the swapped one
# as 6_1_fill.odb, from which the final report writes 6_final again.
JFP_VT_SOURCE ?= 6_opens
export JFP_VT_SOURCE
# setup margin of the swaps (ps), the cells a short path gives in each round, the rounds, and the hold slack that
# a cell's output keeps when it goes to a faster twin (ps)
# With 10 ps, the stage's own last estimate on the top was +10.5 ps and sign-off read -5.8 ps (ahb_haddr[10] into
# the register block's read data, 16.3 ps worse on sign-off's extraction); with 25 ps, sign-off read +25.2 ps.
JFP_VT_SETUP_MARGIN ?= 25
JFP_VT_PER_PATH ?= 2
JFP_VT_SETUP_ROUNDS ?= 10
JFP_VT_HOLD_GUARD ?= 15
export JFP_VT_SETUP_MARGIN JFP_VT_PER_PATH JFP_VT_SETUP_ROUNDS JFP_VT_HOLD_GUARD
# Hold target of the slower twins (ps). Flat timing across both levels read the top's worst input path
# (mrd_rsp_data into the read arbiter) 10 ps worse at FF than the top's own sign-off, which reads the ports against
# a reference pin of the top's own sinks; the target leaves that and a little more.
JFP_VT_HOLD_TARGET ?= 12
# setup slack that a cell keeps after it goes to a slower twin (ps)
JFP_VT_SETUP_GUARD ?= 40
# rounds of slew swaps, and of hold swaps (a slower twin adds a few ps at FF, and the input above is 12 ps short)
JFP_VT_ROUNDS ?= 3
JFP_VT_HOLD_ROUNDS ?= 6
export JFP_VT_HOLD_TARGET JFP_VT_SETUP_GUARD JFP_VT_ROUNDS JFP_VT_HOLD_ROUNDS
JFP_VT_LIST ?= $(RESULTS_DIR)/vt_swaps.txt
export JFP_VT_LIST
JFP_ECO_GRT_ARGS ?=
export JFP_ECO_GRT_ARGS

.PHONY: jfp-vt-swap
jfp-vt-swap:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/vt_find.tcl
	JFP_VT_IN=$(RESULTS_DIR)/$(JFP_VT_SOURCE).odb JFP_VT_OUT=$(RESULTS_DIR)/6_1_fill.odb JFP_VT_DEF=$(RESULTS_DIR)/vt \
		$(OPENROAD_EXE) -no_init -no_splash -exit $(JFP_ROOT)/flow/scripts/vt_apply.tcl
	python3 $(JFP_ROOT)/flow/scripts/vt_check.py $(RESULTS_DIR)/vt.before $(RESULTS_DIR)/vt.after $(JFP_VT_LIST)
	rm -f $(RESULTS_DIR)/vt.before $(RESULTS_DIR)/vt.after
	cp $(RESULTS_DIR)/$(JFP_VT_SOURCE).sdc $(RESULTS_DIR)/6_1_fill.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-6_report
