# Post-route repair of a routed level, read with the ORFS settings

JFP_ECO_SLEW_MARGIN ?= 10
export JFP_ECO_SLEW_MARGIN

.PHONY: jfp-eco
jfp-eco:
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/eco.tcl
