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

# split the overloaded feed nets
# Each split leaf (split_leaves.tcl) and each macro's own buffer is one more load on the net that fed the leaf, which
# the tree builder sized for its own leaves. On the build of commit e4f7add the tree stage's estimate read up to
# 233 ps of slew at SS on those nets (clknet_4_2_0_clk_own fed 35 buffers after 17 of its leaves were split), the
# routed top read up to 300 ps at FF at the far leaves of clknet_4_9_0_clk_own, and the flops behind them were
# clocked 166 ps after their neighbours, which broke hold by 62 ps. A net that drives only clock buffers and whose
# loads read over JFP_FEED_SLEW_LIMIT ps on this estimate gets a second buffer of its driver's kind from the same
# feed; each buffer drives the half of the loads on its side of the median along their box's longer side, from their
# centre. The halves are judged again after legalization, up to three passes. The H-tree's own nets stay as built.
# A buffer whose centre falls over the sum banks' row, channels included, goes just beyond it: on the build of
# commit a1366b6, three of them stood in the west channel, where the detailed router then left 317 violations
# against 3 on the same placement without them.
source [file join [file dirname [info script]] channels_jfp_top.tcl]
proc jfp_feed_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
set block [ord::get_db_block]
set feed_split_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set split_in_pass 0
    set suffix [expr {$pass == 1 ? "_feed" : "_feed$pass"}]
    set feeds {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
        set driver ""
        set loads {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock] || [$iterm getMTerm] ne [$master findMTerm A]} { incr others; continue }
            lappend loads $iterm
        }
        if {$driver eq "" || $others || [llength $loads] < 2 || ![string match clkbuf_* [$driver getName]]} continue
        lappend feeds [list $net $driver $loads]
    }
    foreach feed $feeds {
        lassign $feed net driver loads
        set slew [jfp_feed_slew $loads]
        if {$slew <= $::env(JFP_FEED_SLEW_LIMIT)} continue
        lassign [jfp_leaf_figure [concat $loads [$driver findITerm Y]]] spread_x spread_y
        lassign [jfp_halves $loads $spread_x $spread_y] first second
        set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]$suffix]
        set half_net [odb::dbNet_create $block [$net getName]$suffix]
        if {$buffer eq "NULL" || $half_net eq "NULL"} { utl::error FLW 958 "balance: [$net getName]'s feed split buffer or net exists" }
        $half_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $half_net
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $half_net
        }
        lassign [jfp_out_of_channels {*}[jfp_centre $first] [[$driver getMaster] getWidth]] x y
        $driver setLocation $x $y
        lassign [jfp_out_of_channels {*}[jfp_centre $second] [[$buffer getMaster] getWidth]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr feed_split_count
        incr split_in_pass
        puts [format "balance: %s split, %d loads over %.1f x %.1f um at %.1f ps, %d to the second buffer" [$net getName] \
            [llength $loads] $spread_x $spread_y $slew [llength $second]]
    }
    puts "balance: pass $pass split $split_in_pass feed nets"
    if {!$split_in_pass} break
    detailed_placement
    estimate_parasitics -placement
}
puts "balance: $feed_split_count feed nets split"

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
