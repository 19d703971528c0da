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
# A leaf whose pin box's half perimeter (um) times its flop count reaches this figure gets a second buffer. On the
# routed top each of the 19 leaves that read over 55 ps of clock slew at TT (limit 60) had a figure of 944 or more,
# and the leaves from 850 up read 42 to 52 ps.
export JFP_LEAF_SPLIT_LIMIT = 850
# A leaf whose farthest flop stands this far (um, Manhattan) from its buffer is split too. On the routed top of the
# stage-at-10-ps build the one leaf over the limit at TT, clknet_leaf_31_hclk (118.6 ps on 4 pins), had a figure
# of 556, eight flops within 11 um of its buffer and two more 51.4 um away; three leaves reached 45 um.
export JFP_LEAF_REACH_LIMIT = 45
# A net that drives only clock buffers and whose loads read over this slew (ps, the tree stage's placement estimate
# at its slowest corner) is split (balance_jfp_top.tcl). On the build of commit e4f7add, 20 such nets read 49.9 to
# 233.3 ps on that estimate and 44.5 to 299.7 ps at FF once routed. Of the 10 below 45 ps on the estimate, the
# routed top read 49.9 ps and less on all but one, clknet_2_2_0_clk_own (37.7 estimated, 119.5 routed), whose four
# loads stand together 36 um from its driver and whose route ran 128 um on M6 and M7.
export JFP_FEED_SLEW_LIMIT = 45
# The sum banks' pin channels (channels_jfp_top.tcl): gaps between facing banks up to this wide (um), and the
# margin (um) by which a split feed buffer keeps out of them.
export JFP_PIN_CHANNEL_MAX = 12.0
export JFP_PIN_CHANNEL_MARGIN = 1.0
# The share of M3's and M5's capacity over the pin channels that the global route leaves to the banks' pins
# (pre_global_route_jfp_top.tcl).
export JFP_PIN_CHANNEL_ADJUST = M3 0.5 M5 0.5

# routing
# The spine's global route does not reach zero overflow along the tiles' pin edges, so it ends after ten rounds of
# rerouting with the overflow allowed (global_route_jfp_top.tcl). The detailed router cleared most of that overflow
# in its first three iterations (627 violations left), and gets thirty: on the floorplan with cell-free passages it
# reached one violation at its 18th iteration and kept it through the 20th, and the iterations over so few
# violations rework only the gcells around them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_GLOBAL_ROUTE_TCL = $(JFP_SCRIPTS)/pre_global_route_jfp_top.tcl
# Timing is repaired on the global route's parasitics ahead of the detailed router (global_route_jfp_top.tcl): every
# repair after detailed routing lost a pin's access point in the router's third iteration and then took up to three
# hours to route its changed nets again.
export JFP_GRT_REPAIR = 1

# GDS
# The tiles' layout is merged from their own run.
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/jfp_tile/base/6_final.gds

# repair
# The repair runs at global route (JFP_GRT_REPAIR above). The top keeps its global-route overflow in the repair's
# incremental route, and test_mode is held at 0 there, since sign-off times no path that switches it.
export JFP_ECO_GRT_ARGS = -allow_congestion
# The repair's slew and capacitance margin (%). With the stock 10 the routed top had 163 slew reports before its
# threshold-voltage stage and 64 pins over at sign-off after it: the detailed router makes wires longer than the
# global route's estimate. With 25, from the same tree stage, the repair buffered 451 nets instead of 270, the
# estimate kept no slew pin, the detailed router ended clean at its 19th iteration, and sign-off read 4 pins.
export JFP_ECO_SLEW_MARGIN = 25
export JFP_ECO_CASE = test_mode 0
# The setup repair's first buffer removal stopped the top's repair (GRT-0013: the removed buffer's net was not in
# the incremental global route), so the top's setup repair keeps every buffer.
export JFP_ECO_SETUP_ARGS = -skip_buffer_removal
# A post-route repair, where one is run by hand (the flow has none for the top), reads its parasitics from the
# global route, since the final SPEF has none for the nets of the buffers it adds and those came out sized for no
# wire. It stops rather than route every net again, and keeps a free site beside its cells, since the router lost a
# scan flop's SI access beside them (DRT-1231).
export JFP_ECO_FULL_REROUTE = 0
export JFP_ECO_PARASITICS = global_route
export JFP_ECO_PADDING = 1
