# Balance the top's own tree to the tiles

# The top's flops must be clocked with the tiles' flops, whose mean latency is the tap arrival plus the tile's own
# mean sink latency. Delay buffers go between the centre net and the own tree's root buffer until the top's mean
# lies within half a buffer of that.
set latency_file $::env(JFP_TILE_LATENCY_FILE)
if {![file readable $latency_file]} { utl::error FLW 951 "balance: $latency_file is missing" }
set tile_latency ""
foreach line [split [string trim [read [open $latency_file]]] \n] {
    if {[regexp {^slow\s+([0-9.]+)$} $line -> value]} { set tile_latency $value }
}
if {$tile_latency eq ""} { utl::error FLW 952 "balance: no slow-corner latency in $latency_file" }

proc jfp_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

# find the taps and the top's own flops
set block [ord::get_db_block]
set taps [get_pins {u_tile_nw/clk u_tile_sw/clk u_tile_ne/clk u_tile_se/clk}]
set own_flops {}
foreach net [$block getNets] {
    if {![string match *clk_own* [$net getName]]} { continue }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
            lappend own_flops [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $own_flops] == 0} { utl::error FLW 953 "balance: no flops on the own tree" }

# add delay buffers ahead of the own tree's root
set delay_master [[ord::get_db] findMaster $::env(JFP_HTREE_DELAY_BUFFER)]
set root_input [[$block findInst htree_own] findITerm A]
lassign [[$block findInst htree_centre] getLocation] centre_x centre_y
set dbu [$block getDbUnitsPerMicron]
set target [expr {[jfp_mean_arrival $taps] + $tile_latency}]
set own [jfp_mean_arrival $own_flops]
set half_step 6.0
set count 0
puts [format "balance: taps %.1f, target %.1f, own flops %.1f ps" [jfp_mean_arrival $taps] $target $own]
while {$target - $own > $half_step && $count < 24} {
    set inst [odb::dbInst_create $block $delay_master htree_delay_$count]
    jfp_htree_place $inst [expr {$centre_x / double($dbu) + 0.5}] [expr {$centre_y / double($dbu) - 2.0 - 0.6 * $count}]
    set net [odb::dbNet_create $block htree_delay_${count}_net]
    $net setSigType CLOCK
    set input_net [$root_input getNet]
    $root_input disconnect
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $root_input connect $net
    estimate_parasitics -placement
    set previous $own
    set own [jfp_mean_arrival $own_flops]
    set target [expr {[jfp_mean_arrival $taps] + $tile_latency}]
    set half_step [expr {max(1.0, ($own - $previous) / 2)}]
    incr count
    puts [format "balance: %d delay buffers, target %.1f, own flops %.1f ps" $count $target $own]
}
jfp_htree_unblock
if {abs($target - $own) > 15.0} {
    utl::warn FLW 954 [format "balance: the own tree is %.1f ps off the tiles' mean" [expr {$own - $target}]]
}
