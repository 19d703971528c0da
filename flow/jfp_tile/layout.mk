# Jackfruit-FP tile layout

# floorplan
# The outline is sized from the scan netlist at 54% (cells, taps and banks over the core), with the spine edge at
# the south and wide enough for its pins.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.8
export JFP_TILE_UTILIZATION = 54
export JFP_BANK_CHANNEL = 10.0

# scan
export JFP_SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3 clk:4 clk:5 clk:6 clk:7

# routing
export MAX_ROUTING_LAYER = M5
