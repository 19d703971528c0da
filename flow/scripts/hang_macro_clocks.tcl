# Hang the macros' clock pins on the register tree

# Each pin taken off its clock net before the tree (pre_cts.tcl) joins the leaf net whose driver lies nearest, on
# the tree of the net that it left. The macro is then clocked with the flops on that leaf.
proc jfp_hang_macro_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hung 0
    foreach entry $::jfp_macro_clock_pins {
        lassign $entry inst_name pin_name root_name
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} { lassign [$inst getLocation] px py }
        # leaf nets of this root: clock nets named after it that drive flops
        set best ""
        set best_distance 1e18
        foreach net [$block getNets] {
            set name [$net getName]
            if {![string match "clknet_leaf_*_${root_name}*" $name]} { continue }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} { continue }
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {abs($dx - $px) + abs($dy - $py)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $net
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 931 "hang_macro_clocks: no leaf net of $root_name for $inst_name/$pin_name"
        }
        $iterm connect $best
        incr hung
        puts [format "hang_macro_clocks: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
            [expr {$best_distance / double($dbu)}]]
    }
    if {$hung != [llength $::jfp_macro_clock_pins]} { utl::error FLW 932 "hang_macro_clocks: hung $hung pins" }
    return $hung
}

# Give each macro a leaf buffer of its own
# A macro's clock pin is far heavier than a flop's. Hung on a flops' leaf, a top's macro came up to 90 ps late and
# slowed that leaf's flops, and a tile leaf that took three banks, two of them 26 and 36 um away, read 111 ps of
# clock slew at sign-off against 60. Each macro gets its own buffer beside its pin, driven from the net that feeds
# the leaf it hung on, so that it is clocked like a leaf of its own.
proc jfp_macro_buffers {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 933 "hang_macro_clocks: no cell $master_name" }
    foreach entry $::jfp_macro_clock_pins {
        lassign $entry inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set leaf_net [$iterm getNet]
        set leaf_buffer ""
        foreach driver [$leaf_net getITerms] {
            if {[$driver isOutputSignal]} { set leaf_buffer [$driver getInst] }
        }
        if {$leaf_buffer eq ""} { utl::error FLW 955 "hang_macro_clocks: [$leaf_net getName] has no driver" }
        set feed_net [[$leaf_buffer findITerm A] getNet]
        set buffer [odb::dbInst_create $block $master clkbuf_macro_[llength [$block getInsts]]]
        lassign [$iterm getAvgXY] - x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block [$buffer getName]_net]
        $net setSigType CLOCK
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $net
        puts "hang_macro_clocks: $inst_name/$pin_name on its own buffer from [$feed_net getName]"
    }
}
