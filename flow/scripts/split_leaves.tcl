# Split the long clock leaves

# The tree builder sizes its clusters on M5's resistance, and the router takes the leaves on M2 and M3, around the
# spine's congestion. On the routed top, the leaves over 55 ps of slew at TT (limit 60 ps) were those whose spread
# (half perimeter of their pins' box, um) times their flop count was largest. A leaf whose figure reaches
# JFP_LEAF_SPLIT_LIMIT gets a second buffer of the same kind from the same feed, and each buffer drives the half of
# the flops on its side of the median along the box's longer side, from their centre. A leaf with a lower figure
# whose farthest flop stands JFP_LEAF_REACH_LIMIT um or more from its buffer (Manhattan) is split too: the flops
# farther than half that distance from the buffer go to the second buffer. The tree builder's dummy loads
# (clkload*) stay on the first half. A level without JFP_LEAF_SPLIT_LIMIT is split by reach alone.
proc jfp_leaf_figure {iterms} {
    set xs {}; set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x; lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spread_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set spread_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    list $spread_x $spread_y
}
proc jfp_centre {iterms} {
    set sx 0.0; set sy 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    list [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]
}
# the flops on each side of the median along the box's longer side
proc jfp_halves {flops spread_x spread_y} {
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set keyed {}
    foreach iterm $flops { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}
set split_count 0
set split_limit [expr {[info exists ::env(JFP_LEAF_SPLIT_LIMIT)] ? $::env(JFP_LEAF_SPLIT_LIMIT) : Inf}]
# The halves are judged again in the next pass, up to three passes, after the new buffers are legalized: on the
# build of commit ba66d33 one half that the median split left spread (six flops over 65.2 um) read 161.0 ps of clock
# slew at TT, and its buffer stood 47.3 um from its farthest flop once legalized, while at the centre of its flops,
# where the split puts it, the reach rule did not take it.
set block [ord::get_db_block]
for {set pass 1} {$pass <= 3} {incr pass} {
    set split_in_pass 0
    set suffix [expr {$pass == 1 ? "_split" : "_split$pass"}]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} { lappend leaves $net }
    }
    foreach leaf_net $leaves {
        set leaf_buffer ""
        set flops {}
        set dummies {}
        set others 0
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst]; continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock]} {
                lappend flops $iterm
            } elseif {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies $iterm
            } else {
                incr others
            }
        }
        if {$leaf_buffer eq "" || $others || [llength $flops] < 4} continue
        lassign [jfp_leaf_figure [concat $flops $dummies [$leaf_buffer findITerm Y]]] spread_x spread_y
        set figure [expr {($spread_x + $spread_y) * [llength $flops]}]
        lassign [[$leaf_buffer findITerm Y] getAvgXY] - buffer_x buffer_y
        set dbu [$block getDbUnitsPerMicron]
        set distances {}
        foreach iterm $flops {
            lassign [$iterm getAvgXY] - x y
            lappend distances [list [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}] $iterm]
        }
        set reach [lindex [lsort -real -index 0 $distances] end 0]
        if {$figure >= $split_limit} {
            lassign [jfp_halves $flops $spread_x $spread_y] first second
            set reason [format "figure %.0f" $figure]
        } elseif {$reach >= $::env(JFP_LEAF_REACH_LIMIT)} {
            set first {}
            set second {}
            foreach pair $distances {
                if {[lindex $pair 0] > $reach / 2} { lappend second [lindex $pair 1] } else { lappend first [lindex $pair 1] }
            }
            # a buffer that stands apart from all its flops gets the median split
            if {![llength $first]} { lassign [jfp_halves $flops $spread_x $spread_y] first second }
            set reason [format "farthest flop %.1f um from its buffer" $reach]
        } else {
            continue
        }
        set feed_net [[$leaf_buffer findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [$leaf_buffer getName]$suffix]
        set net [odb::dbNet_create $block [$leaf_net getName]$suffix]
        if {$buffer eq "NULL" || $net eq "NULL"} { utl::error FLW 957 "split_leaves: [$leaf_net getName]'s split buffer or net exists" }
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $net
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [jfp_centre $first] x y
        $leaf_buffer setLocation $x $y
        lassign [jfp_centre $second] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split_count
        incr split_in_pass
        puts [format "split_leaves: %s split, %d flops over %.1f x %.1f um (%s), %d to the second buffer" [$leaf_net getName] \
            [llength $flops] $spread_x $spread_y $reason [llength $second]]
    }
    puts "split_leaves: pass $pass split $split_in_pass leaves"
    if {!$split_in_pass} break
    detailed_placement
}
puts "split_leaves: $split_count leaves split"
estimate_parasitics -placement
