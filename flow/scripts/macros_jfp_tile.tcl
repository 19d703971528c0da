# Tile bank placement

# The eight banks stand in a row against the north edge of the core, in pairs facing each other across a pin
# channel of JFP_BANK_CHANNEL: the west bank of a pair is mirrored (MY) so that its pins face east, the east bank
# stands R0 with its pins facing west. The pairs are spread evenly across the core. Each bank's bottom lies on the
# M4 track grid (0.048 um), so its pins meet the tracks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(JFP_BANK_CHANNEL)

# find the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} { utl::error FLW 921 "tile banks: found [llength $banks] fakeram7_256x32, expected 8" }
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# spread the pairs
set pair_width [expr {2 * $width + $channel}]
set gap [expr {($core_right - $core_left - 4 * $pair_width) / 5}]
if {$gap < 1.0} { utl::error FLW 922 [format "tile banks: the core is %.2f um too narrow for four pairs" [expr {1.0 - $gap}]] }
set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_left + $gap + $pair * ($pair_width + $gap)}]
    set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
    set east_x [expr {$core_left + round(($x + $width + $channel - $core_left) / 0.054) * 0.054}]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $east_x $y] -orientation R0
}
foreach name $banks {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "tile banks: %s at %.3f %.3f %s" $name [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
        [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]]
}
