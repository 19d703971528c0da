# Jackfruit-FP tile constraints

# The mode files set core_period and, outside the implementation flow, test_value.

# clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
if {[info exists test_value]} {
    # Hold scan_en and test_mode at the mode's value (0 functional, 1 shift).
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# drivers and loads
# The tile's timing views are written without the clock port's driving cell, which would otherwise be counted
# into every arc of the views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set data_inputs [get_ports -filter "direction == input" {rst_n tile_index* cfg_* fill_* drain_valid drain_addr* ray_in_valid ray_in_data* result_ready spine_in_valid spine_in_data* spine_out_ready row_in_valid row_in_data* row_out_ready scan_in*}]
set data_outputs [get_ports -filter "direction == output" {scan_out* drain_data* ray_in_ready result_valid result_pixel* result_sum* result_flags* spine_in_ready spine_out_valid spine_out_data* row_in_ready row_out_valid row_out_data* status_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 $data_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The banks have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port budgets
# Every tile port is registered inside the tile and faces a register in a neighbor tile or in the spine.
# The link budget (plan, section "Timing budgets") is, of the 937.5 ps period:
#   tile output 250 + top wire 250 + tile input 300 + uncertainty 30 + clock OCV 35 + tap spread 25 = 890,
#   leaving 47.5 ps of margin.
# The tile keeps the uncertainty, so the rest lies outside:
#   input  607.5 = upstream output 250 + wire 250 + OCV 35 + tap spread 25 + margin 47.5
#   output 657.5 = wire 250 + downstream input 300 + OCV 35 + tap spread 25 + margin 47.5
# The other inputs keep 200 ps inside and 350 ps of wire (input 707.5 ps).
# Link hold costs about 35 ps of OCV on the unshared H-tree branches. The output side carries it (-35 ps),
# and the input side assumes no outside delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The link and ray_in inputs take 300 ps inside and leave 250 ps to the top's wire (input 607.5 ps). Reason: the
# flat timing of the earlier clean build's layouts (runs/port-budgets.rst) left at least 281 ps of their 707.5 ps
# unused at SS, because the links cross the spine or the row channel straight and the ray_in sources stand beside
# the ray_in pins, while the tile alone missed ray_in by 11.8 ps at 707.5 ps.
set near_inputs [get_ports -filter "direction == input" {ray_in_valid ray_in_data* spine_in_valid spine_in_data* spine_out_ready row_in_valid row_in_data* row_out_ready}]
set budget_inputs [get_ports -filter "direction == input" {rst_n tile_index* cfg_* fill_* drain_valid drain_addr* result_ready}]
set budget_outputs [get_ports -filter "direction == output" {drain_data* ray_in_ready result_valid result_pixel* result_sum* result_flags* spine_in_ready spine_out_valid spine_out_data* row_in_ready row_out_valid row_out_data* status_*}]
set_input_delay {*}$outside -max [expr {$core_period - 30 - 300}] $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs
set_input_delay {*}$outside -max [expr {$core_period - 30 - 200}] $budget_inputs
set_input_delay {*}$outside -min 0 $budget_inputs
# A descriptor queue macro drives ray_in_data straight from its output. Its clock-to-output is at least 196 ps (218
# ps typical less the 10% derate), its clock arrives at most 100 ps (the skew limit) before the tile's mean, and OCV
# on the unshared clock path costs 35 ps, so ray_in_data changes no earlier than 61 ps after the mean arrival. The
# minimum of 60 ps spares those port paths the hold buffers that a zero minimum asks for. ray_in_valid comes from a
# register and keeps the zero minimum.
set_input_delay {*}$outside -min 60 [get_ports {ray_in_data*}]
set_output_delay {*}$outside -max [expr {$core_period - 30 - 250}] $budget_outputs
set_output_delay {*}$outside -min -35 $budget_outputs

# scan ports
# The outside of a scan port is the top's scan budget at its own ports plus the top's route between the west edge
# and the tile, since chains 0 to 7 enter SW and leave SE. Reason for the 250 ps: the flat timing of the earlier
# clean build's layouts (runs/port-budgets.rst) measured that route at up to 225 ps, and the top's share alone, the
# earlier budget, left nothing for it.
set_input_delay {*}$outside -max [expr {$scan_fraction * $core_period + 250}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_fraction * $core_period + 250}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test controls in the implementation flow
if {![info exists test_value]} {
    # Outside sign-off's modes scan_en and test_mode switch between shift and capture, and take the whole period.
    set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
}
