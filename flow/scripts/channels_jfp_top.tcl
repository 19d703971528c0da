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

# A point (database units) inside a channel, widened by JFP_PIN_CHANNEL_MARGIN (um) across, goes to the same x
# just beyond the channel's nearer end, by that margin; any other point stays.
proc jfp_out_of_channels {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {round($::env(JFP_PIN_CHANNEL_MARGIN) * $dbu)}]
    foreach channel [jfp_pin_channels] {
        lassign $channel left bottom right top
        if {$x < $left - $margin || $x > $right + $margin || $y < $bottom || $y > $top} continue
        set y [expr {$y - $bottom < $top - $y ? $bottom - $margin : $top + $margin}]
    }
    list $x $y
}
