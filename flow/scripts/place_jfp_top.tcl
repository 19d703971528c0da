# Top placement after global placement

# move the east fill stage halfway along its path
# The placer left about a third of the stage's registers beside the brick loader, whose wires to the east tiles'
# fill pins were then as long as without the stage. Each register goes halfway between the driver of its input and
# the east tiles' fill pins, at the spine's centre line, and the legalizer spreads them there. This runs ahead of
# the scan stitching, which follows the registers' places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_xs {}
set pin_ys {}
foreach tile {u_tile_ne u_tile_se} {
    foreach iterm [[$block findInst $tile] getITerms] {
        if {![string match fill_* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend pin_xs $x
        lappend pin_ys $y
    }
}
if {![llength $pin_xs]} { utl::error FLW 971 "top placement: the east tiles have no fill pins" }
set pin_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]

set moved 0
foreach inst [$block getInsts] {
    if {![string match u_fill_stage_east/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set driver_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver_x [lindex [[$other getInst] getLocation] 0] }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            set driver_x $x
        }
    }
    if {$driver_x eq ""} { utl::error FLW 972 "top placement: [$inst getName] has no driver on its D pin" }
    $inst setLocation [expr {round(($driver_x + $pin_x) / 2.0)}] [expr {round($centre_y)}]
    incr moved
}
if {!$moved} { utl::error FLW 973 "top placement: no register of u_fill_stage_east found" }
puts "top placement: $moved fill stage registers halfway to x = [format %.1f [expr {$pin_x / double($dbu)}]] um"

# check the placement as at every level
source $::env(JFP_ROOT)/flow/scripts/post_global_place.tcl
