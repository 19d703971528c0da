# Last-violation repair of a routed level, read with the ORFS settings

# The stage reads the threshold-voltage stage's database, which the build keeps as JFP_FIX_SOURCE, and writes the
# repaired one as 6_1_fill.odb, from which the final report writes 6_final again. Where nothing is short it writes
# nothing and 6_final stays as it was.
JFP_FIX_SOURCE ?= 6_vt
# Hold target (ps) of the delay cells, at the threshold-voltage stage's own target, and the setup slack (ps) that
# an input keeps; the delay cells, smallest first.
JFP_FIX_HOLD_TARGET ?= 12
JFP_FIX_SETUP_GUARD ?= 40
JFP_FIX_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The cells' slew limit at SS (ps), the margin (%) under it that a load keeps, and the buffer that halves a long
# single-load wire. Sign-off's extraction read the three 113 um wires of the build of commit 7adb49f within 1% of
# the flow's own, so a margin of 10% covers the new wires' estimate.
JFP_FIX_SLEW_LIMIT ?= 320
JFP_FIX_SLEW_MARGIN ?= 10
JFP_FIX_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_SL
# detailed-routing iterations, and the rounds in which cells that lose a pin's access point get their nets routed
# again
JFP_ECO_ROUTE_ITERATIONS ?= 20
JFP_FIX_ACCESS_ROUNDS ?= 3
JFP_ECO_GRT_ARGS ?=
export JFP_FIX_SOURCE JFP_FIX_HOLD_TARGET JFP_FIX_SETUP_GUARD JFP_FIX_HOLD_CELLS JFP_FIX_SLEW_LIMIT \
	JFP_FIX_SLEW_MARGIN JFP_FIX_SLEW_BUFFER JFP_ECO_ROUTE_ITERATIONS JFP_FIX_ACCESS_ROUNDS JFP_ECO_GRT_ARGS

.PHONY: jfp-fix
jfp-fix:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/6_1_fill.odb
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/fix.tcl
	if [ -e $(RESULTS_DIR)/6_1_fill.odb ]; then \
		cp $(RESULTS_DIR)/$(JFP_FIX_SOURCE).sdc $(RESULTS_DIR)/6_1_fill.sdc && \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-6_report; fi
