# Jackfruit-FP top layout

# floorplan
# The die is the tile outline's 2x2 array with the spine between the rows. The spine's height was fixed at RTL
# freeze, from its cells and macros at 52%, which makes the die 296.808 x 341.352 um.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 1.2
export JFP_SPINE_HEIGHT = 99.384
export JFP_TILE_CHANNEL = 12.0
export JFP_CLOCK_ROUTE_WIDTH = 5.0
# Two queues stacked at one column leave the spine's lower layers a gap of a few microns to route across, so the
# south tiles' queues stand outward of the north tiles' ones.
export JFP_QUEUES_STACKED = 0
# gap between the west queues (um)
# The two west queues leave the spine's lower layers one straight east-west passage, 5.8 um tall where they overlap
# in height, and a column of this width to jog in. At 2 um the rebuilt top's router jammed there, with 90 cells of
# the register block and the dispatcher placed in the corner.
export JFP_QUEUE_GAP = 10.0
# margin round the cell-free passage between each column's queues (um, 0 for none)
export JFP_PASSAGE_MARGIN = 2.0
export POST_TAPCELL_TCL = $(JFP_SCRIPTS)/rows_jfp_top.tcl

# placement
# The east fill stage's registers are moved halfway along their path after global placement (place_jfp_top.tcl),
# which then runs the checks that follow global placement at every level.
export POST_GLOBAL_PLACE_TCL = $(JFP_SCRIPTS)/place_jfp_top.tcl

# power grid
# spine M5 straps' offset, and the M6 straps' offset, width, spacing and pitch (um), which the west pins keep clear of
export JFP_PDN_M5_OFFSET = 2.460
export JFP_PDN_M6 = 0.513 0.288 0.096 5.4

# scan
# The reset synchronizers have asynchronous resets, so they stay plain flops outside the chains. Chains 0 to 7
# run through the tiles in the RTL.
export JFP_SCAN_EXCLUDE = u_reset_sync/u_*
export JFP_SCAN_CHAINS = clk:8 clk:9 clk:10 clk:11 hclk:12
export JFP_SCAN_TILE_ORDER = u_tile_sw u_tile_nw u_tile_ne u_tile_se

# routing
# The H-tree routes on M6 and M7 alone; the top's own clock trees route like the tile's.
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export JFP_HTREE_MIN_LAYER = M6
