# Jackfruit-FP settings from the clock tree on, shared by both levels

# clock tree and repair
# The tree uses the SLVT 12x buffer, estimated on the layer it routes on. The macros' clock pins are hung on the
# register tree after it is built.
export PRE_CTS_TCL = $(JFP_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export JFP_CLOCK_WIRE_LAYER = M5
export JFP_HUNG_MACROS = fakeram*
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(JFP_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export JFP_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

export SKIP_REPORT_METRICS = 1

# level settings
-include $(JFP_ROOT)/flow/$(DESIGN_NAME)/backend.mk
