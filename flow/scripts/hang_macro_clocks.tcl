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
