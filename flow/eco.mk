# Post-route repair of a routed level, read with the ORFS settings

JFP_ECO_SLEW_MARGIN ?= 10
export JFP_ECO_SLEW_MARGIN
# setup margin (ps)
# Sign-off read the repaired tile's fill port paths 3 ps worse than the flow's last estimate, and the hold cells
# and routing after the setup repair took another 2 ps: with no margin the tile missed by 1.9 ps, and with 5 ps
# by 0.06 ps.
JFP_ECO_SETUP_MARGIN ?= 10
export JFP_ECO_SETUP_MARGIN
# hold delay cell, its target slack, rounds, and the setup slack an endpoint keeps after one more cell (ps)
# The target leaves room for sign-off's own extraction, which read the tile's hold 4 ps worse than the flow's.
JFP_ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
JFP_ECO_HOLD_TARGET ?= 8
JFP_ECO_HOLD_ROUNDS ?= 4
JFP_ECO_SETUP_GUARD ?= 40
export JFP_ECO_HOLD_CELL JFP_ECO_HOLD_TARGET JFP_ECO_HOLD_ROUNDS JFP_ECO_SETUP_GUARD
# reach of the rerouting around each changed cell (um)
JFP_ECO_BESIDE_X ?= 0
JFP_ECO_BESIDE_Y ?= 0
export JFP_ECO_BESIDE_X JFP_ECO_BESIDE_Y
# reach around a pin that loses its access point (um), a few sites across and the rows above and below, and the
# rounds of such rerouting before every net is routed again
JFP_ECO_ACCESS_X ?= 1.0
JFP_ECO_ACCESS_Y ?= 0.3
JFP_ECO_ACCESS_ROUNDS ?= 3
# Every net can also be routed again when the router leaves violations (JFP_ECO_FULL_REROUTE = 1). On the tile it
# ended at the same 69 violations as the repair route of the touched nets. The open repair stage routes the nets of
# those violations again instead.
JFP_ECO_FULL_REROUTE ?= 0
export JFP_ECO_ACCESS_X JFP_ECO_ACCESS_Y JFP_ECO_ACCESS_ROUNDS JFP_ECO_FULL_REROUTE
# detailed-routing iterations of each repair route
# The tile's repair routes cleared in four or five, and its first routes in four.
JFP_ECO_ROUTE_ITERATIONS ?= 20
export JFP_ECO_ROUTE_ITERATIONS
# further options of the setup repair
# The setup repair's buffer removal crashed the tile's repair (signal 11 in Resizer::stitchTrees, from
# UnbufferMove), so the repair keeps every buffer.
JFP_ECO_SETUP_ARGS ?= -skip_buffer_removal
export JFP_ECO_SETUP_ARGS
# free sites at each side of the repair's new and resized cells
JFP_ECO_PADDING ?= 0
export JFP_ECO_PADDING
# parasitics of the repair: spef (the final extraction), global_route (estimates from the global route), or
# extracted_and_global_route (the extraction, and the global route's estimates for the nets that the repair changes)
JFP_ECO_PARASITICS ?= spef
export JFP_ECO_PARASITICS
# the incremental global route's options (the top keeps its overflow)
JFP_ECO_GRT_ARGS ?=
export JFP_ECO_GRT_ARGS

.PHONY: jfp-eco
jfp-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/eco.tcl
