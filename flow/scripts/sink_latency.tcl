# Mean clock latency at the level's sinks

# The top balances its own tree to the tiles' flops, so the tile's views carry the mean arrival of clk at its
# flops and banks, from the routed database at one corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# sum the arrivals
set sum 0.0
set count 0
report_checks -path_delay max -group_path_count 1 > /dev/null
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "NA"} { continue }
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count == 0} { utl::error FLW 971 "sink latency: no clocked sinks found" }
set mean [expr {$sum / $count}]
set corner [lindex $::env(CORNERS) 0]
set out [open $::env(JFP_LATENCY_FILE) w]
puts $out [format "%s %.1f" $corner $mean]
close $out
puts [format "sink latency: %d sinks, mean %.1f ps at %s" $count $mean $corner]
