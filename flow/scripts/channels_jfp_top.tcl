# The sum banks' pin channels at the top

# Each facing pair of sum banks (fakeram_256x128, MY then R0, macros_jfp_top.tcl) leaves a 10 um channel between
# its pin edges, into which 534 pins face on M4. The channel is the top's densest pin access: the detailed router
# of both builds on the new RTL left its last violations there, at the banks' edges.

# The channels, each as {xMin yMin xMax yMax} in database units: the gap between two sum banks that overlap in
# height and stand from 1 um to JFP_PIN_CHANNEL_MAX (um) apart. Abutting banks leave less than a site between them.
proc jfp_pin_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getBBox] }
    }
    if {[llength $banks] != 4} { utl::error FLW 941 "pin channels: found [llength $banks] sum banks, expected 4" }
    set channels {}
    foreach a $banks {
        foreach b $banks {
            set gap [expr {[$b xMin] - [$a xMax]}]
            if {$gap < $dbu || $gap > $::env(JFP_PIN_CHANNEL_MAX) * $dbu} continue
            set bottom [expr {max([$a yMin], [$b yMin])}]
            set top [expr {min([$a yMax], [$b yMax])}]
            if {$top <= $bottom} continue
            lappend channels [list [$a xMax] $bottom [$b xMin] $top]
        }
    }
    if {[llength $channels] != 2} { utl::error FLW 942 "pin channels: found [llength $channels], expected 2" }
    return $channels
}

# A point (database units) over the banks' row within the channels' height, widened by JFP_PIN_CHANNEL_MARGIN (um)
# on each side, goes by the shortest way out of it: in y to just beyond the channels' nearer end, or in x to just
# beyond the row's nearer side where the core has room there, by that margin (a cell of the given width
# (database units) placed there ends that margin short of the row). Any other point stays. A point over a
# bank is kept out as well as one in a channel: the two pairs abut, so legalization moves a cell whose centre is
# over a bank to the nearest free site, which is most often in the channel beside it. On the build of commit 7c39276
# three feed-net clock buffers whose centres were over a bank stood in the west channel after legalization.
proc jfp_out_of_channels {x y {width 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($::env(JFP_PIN_CHANNEL_MARGIN) * $dbu)}]
    set channels [jfp_pin_channels]
    set bottom [tcl::mathfunc::max {*}[lmap channel $channels { lindex $channel 1 }]]
    set top [tcl::mathfunc::min {*}[lmap channel $channels { lindex $channel 3 }]]
    set left ""
    set right ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
        set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
    }
    if {$x < $left - $margin || $x > $right + $margin || $y < $bottom || $y > $top} { return [list $x $y] }
    set core [$block getCoreArea]
    set moves [list [list [expr {$y - $bottom}] $x [expr {$bottom - $margin}]] \
        [list [expr {$top - $y}] $x [expr {$top + $margin}]]]
    if {$left - $margin - $width > [$core xMin]} {
        lappend moves [list [expr {$x - $left}] [expr {$left - $margin - $width}] $y]
    }
    if {$right + $margin + $width < [$core xMax]} {
        lappend moves [list [expr {$right - $x}] [expr {$right + $margin}] $y]
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    list $x $y
}
