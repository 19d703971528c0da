# Jackfruit-FP top constraints

# The mode files set core_period, bus_period, scan_fraction and, outside the implementation flow, test_value.

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
if {[info exists test_value]} {
    # Hold scan_en and test_mode at the mode's value (0 functional, 1 shift).
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" *]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The descriptor queues and sum banks have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# clock crossings
# clk and hclk are asynchronous. Every crossing goes through a two-stage synchronizer, with multi-bit settings
# and counters held stable by a toggle handshake, so only the wire and logic delay of a crossing is bounded, to one
# period of the faster clock, and hold does not apply.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# rst_n and hresetn are asynchronous and enter their domains only through reset synchronizers (asynchronous
# assertion, synchronous release). Their wire is bounded to one period of their own clock, and hold does not apply.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# port budgets
# The memory ports leave 420 ps outside, about 480 ps inside, and the AHB-Lite port 1000 ps of 2000 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

set memory_inputs [get_ports -filter "direction == input" {mrd_* mwr_*}]
set memory_outputs [get_ports -filter "direction == output" {mrd_* mwr_*}]
set_input_delay {*}$core_outside -max 420 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 420 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

set bus_inputs [get_ports -filter "direction == input" ahb_*]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_outside -max 1000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# scan ports
# Chains 0 to 11 hold clk registers and chain 12 the hclk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max [expr {$scan_fraction * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_fraction * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$bus_outside -max [expr {$scan_fraction * $bus_period}] [get_ports {scan_in[12]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$bus_outside -max [expr {$scan_fraction * $bus_period}] [get_ports {scan_out[12]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[12]}]

# hold margin of the core clock's input ports in the implementation flow
# The flow repairs hold at these ports against a minimum 15 ps below sign-off's. Reason: flat timing across both
# levels read them 10 to 12 ps worse at FF than the top's own sign-off did (mrd_rsp_data[164] -6.2 ps against
# +5.5 ps, scan_in[9] -3.5 ps; runs/top-rebuild.rst), since their reference, the mean arrival of clk at the
# registers, counts the tiles' flops in flat timing and only the top's own registers at the top.
if {[info exists ::jfp_test_free]} {
    set_input_delay {*}$core_outside -min -15 [concat $memory_inputs $core_scan_in]
}
# The flow also times the tiles' data arcs (their clock-to-output) 10% earlier than sign-off's derate. Reason: on the
# build of commit ba66d33 the repair at global route left the west drain merge's registers behind u_tile_nw's
# drain_data at +8.0 ps on its estimate, and sign-off read -7.72 ps at FF (13 endpoints): the arc of 156 ps at FF
# gives 15.6 ps. A margin of 30 ps on every hold path instead asked the tree stage for 5,380 hold buffers.
if {[info exists ::jfp_test_free]} {
    set_timing_derate -early -data -cell_delay 0.85 [get_cells {u_tile_sw u_tile_nw u_tile_ne u_tile_se}]
}

# test controls in the implementation flow
if {![info exists test_value]} {
    # Outside sign-off's modes scan_en and test_mode switch between shift and capture, and take the whole period.
    set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
}
