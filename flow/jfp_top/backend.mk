# Jackfruit-FP top settings from the clock tree on

# clock tree
# The H-tree is built by script ahead of the tree builder, which then builds only the top's own tree and hclk's.
export PRE_CTS_TCL = $(JFP_SCRIPTS)/pre_cts_jfp_top.tcl
export JFP_HTREE_BUFFER = BUFx24_ASAP7_75t_SL
export JFP_HTREE_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export JFP_HTREE_DELAY_BUFFER = BUFx12f_ASAP7_75t_SL
export JFP_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12f_ASAP7_75t_SL -clk_nets {clk_own hclk}
export JFP_CLOCK_BALANCE_TCL = $(JFP_SCRIPTS)/balance_jfp_top.tcl
export JFP_TILE_LATENCY_FILE = $(WORK_HOME)/jfp_tile/abstract/jfp_tile_latency.txt

# routing
# The spine's global route does not reach zero overflow along the tiles' pin edges, so it ends after ten rounds of
# rerouting with the overflow allowed (global_route_jfp_top.tcl), and the detailed router after three iterations,
# leaving what remains as listed violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 3
export PRE_GLOBAL_ROUTE_TCL = $(JFP_SCRIPTS)/pre_global_route_jfp_top.tcl

# GDS
# The tiles' layout is merged from their own run.
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/jfp_tile/base/6_final.gds
