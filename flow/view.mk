# Timing views of a routed level at several input edges, read with the ORFS settings, at the one corner in CORNERS

# The source database, its constraints without driving cells (written by the build as <source>_slew.sdc) and its
# parasitics, and the ideal input edges (ps) of the views
JFP_VIEW_SOURCE ?= 6_final_view
JFP_VIEW_SLEWS ?= 10 40 80 160 320
export JFP_VIEW_SOURCE JFP_VIEW_SLEWS

.PHONY: jfp-view-slew
jfp-view-slew:
	$(OPENROAD_CMD) $(JFP_ROOT)/flow/scripts/view_slew.tcl
