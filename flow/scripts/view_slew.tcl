# Timing views of a level at several input edges, one corner a session

# The views that write_timing_model gives hold one scalar setup and hold value on each input, taken at the edge
# that the level's constraints give its ports. Flat timing across both levels showed that an input driven with a
# slower edge costs the level's first cells more than that value allows for. This script writes the views again
# with every data input driven by an ideal edge of each of JFP_VIEW_SLEWS (ps), so that the views' constraint arcs
# can be given as tables over the input's edge (view_tables.py). The clock port keeps its own ideal edge.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(JFP_VIEW_SOURCE)
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} { utl::error FLW 981 "view slew: one corner a session, not $::env(CORNERS)" }
load_design $stem.odb ${stem}_slew.sdc
if {![file readable $::env(RESULTS_DIR)/$stem.spef]} { utl::error FLW 982 "view slew: $stem.spef is missing" }
read_spef $::env(RESULTS_DIR)/$stem.spef
set_propagated_clock [all_clocks]
# write_timing_model counts the source latency into the model, as in the abstract step
set_clock_latency -source 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
if {![llength $data_inputs]} { utl::error FLW 983 "view slew: no data inputs" }
puts "view slew: $corner, [llength $data_inputs] data inputs, clock ports $clock_ports"
foreach slew $::env(JFP_VIEW_SLEWS) {
    set_input_transition $slew $data_inputs
    set file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_slew$slew.lib
    write_timing_model -scene $corner $file
    puts "view slew: $file"
}
