# Last-violation repair of a routed level, read with the ORFS settings

# The stage reads the threshold-voltage stage's database, which the build keeps as JFP_FIX_SOURCE, and writes the
# repaired one as 6_1_fill.odb, from which the final report writes 6_final again. Where the script writes nothing
# (nothing short, or a router that did not end clean), the source database is written again as 6_final, so that
# a run again on the same source always ends on one of the two.
JFP_FIX_SOURCE ?= 6_vt
# Hold target (ps) of the delay cells, and the setup slack (ps) that an input keeps; the delay cells, smallest
# first. The stage times as sign-off does (it read -1.60 ps where sign-off read -1.604 ps), and a delay cell only
# adds delay, so the target leaves 5 ps for its new wires. At the threshold-voltage stage's 12 ps the stage made 59
# delay cells, most of them on scan inputs, and with its 10 slew buffers the router stood at 71 violations after
# its 10th iteration.
JFP_FIX_HOLD_TARGET ?= 5
JFP_FIX_SETUP_GUARD ?= 40
JFP_FIX_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The cells' slew limit at SS (ps), the margin (%) under it that a load keeps, and the buffer that halves a long
# single-load wire. Sign-off's extraction read the slew at the three 113 um wires of the build of commit 7adb49f
# as the flow's own extraction did (367.1 ps), and the nets that the stage does not touch keep their wires, so the
# margin is small.
JFP_FIX_SLEW_LIMIT ?= 320
JFP_FIX_SLEW_MARGIN ?= 2
JFP_FIX_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_SL
# free sites at each side of a new cell
JFP_FIX_PADDING ?= 1
# detailed-routing iterations, and the rounds in which cells that lose a pin's access point get their nets routed
# again
JFP_ECO_ROUTE_ITERATIONS ?= 20
JFP_FIX_ACCESS_ROUNDS ?= 3
JFP_ECO_GRT_ARGS ?=
export JFP_FIX_SOURCE JFP_FIX_HOLD_TARGET JFP_FIX_SETUP_GUARD JFP_FIX_HOLD_CELLS JFP_FIX_SLEW_LIMIT \
	JFP_FIX_SLEW_MARGIN JFP_FIX_SLEW_BUFFER JFP_FIX_PADDING JFP_ECO_ROUTE_ITERATIONS JFP_FIX_ACCESS_ROUNDS JFP_ECO_GRT_ARGS

.PHONY: jfp-fix
jfp-fix:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/6_1_fill.odb
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/fix.tcl
	[ -e $(RESULTS_DIR)/6_1_fill.odb ] || cp $(RESULTS_DIR)/$(JFP_FIX_SOURCE).odb $(RESULTS_DIR)/6_1_fill.odb
	cp $(RESULTS_DIR)/$(JFP_FIX_SOURCE).sdc $(RESULTS_DIR)/6_1_fill.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) do-6_report
