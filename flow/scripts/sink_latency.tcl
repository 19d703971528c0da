# Mean clock latency at the level's sinks

# The top balances its own tree to the tiles' flops, so the tile's views carry the mean arrival of clk at its
# flops and banks, from the routed database at one corner. It is read from the copy that the views are written
# from (JFP_VIEW_SOURCE), whose constraints leave out the clock port's driving cell, as the top drives the tile's
# clock from its H-tree. Read with the driving cell (BUFx4_ASAP7_75t_R) the tile's mean was 188.5 ps, against
# 160.8 ps without it and 167.2 ps past the pin in flat timing of the build of commit ba66d33, so the top's own
# flops were balanced 50 ps later than the tiles' (mean 376.1 ps against 326.5 ps at SS), which set the flat skew
# over every clk sink (106.7 ps) and the hold of the tiles' paths into the top.
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(JFP_VIEW_SOURCE)]} { utl::error FLW 972 "sink latency: JFP_VIEW_SOURCE is not set" }
set source $::env(JFP_VIEW_SOURCE)
load_design $source.odb $source.sdc
read_spef $::env(RESULTS_DIR)/$source.spef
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
