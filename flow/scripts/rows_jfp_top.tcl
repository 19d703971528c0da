# Top rows in macro halos

# tapcell leaves some rows that run along a macro's edge within its halo, and even a few over a tile, where the
# row grid does not meet the spine's edges. Such rows are removed with their tap cells. The rows in the south
# channel stay for the H-tree buffers and the south tiles' tie cells. Two rows that the clock route's blockage
# reaches go: the lowest, whose rail lies on the die edge, where pdngen drops its vias, and the one across the
# blockage's top edge, where the detailed placer finds no site for its end caps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1}]

# find the kept-out areas
set kept {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend kept [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# find the rows
set doomed {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set hit 0
    foreach area $kept {
        lassign $area area_left area_bottom area_right area_top
        if {$left < $area_right && $area_left < $right && $bottom < $area_top && $area_bottom < $top} { set hit 1; break }
    }
    foreach area $blocked {
        lassign $area area_left area_bottom area_right area_top
        set overlap [expr {$left < $area_right && $area_left < $right && $bottom < $area_top && $area_bottom < $top}]
        if {$overlap && ($bottom <= $area_bottom || $top > $area_top)} { set hit 1; break }
    }
    if {$hit} { lappend doomed [list $row $left $bottom $right $top] }
}

# remove their taps, then the rows
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach entry $doomed {
        lassign $entry row left bottom right top
        if {[$cell yMin] == $bottom && [$cell xMin] <= $right && [$cell xMax] >= $left} { odb::dbInst_destroy $inst; break }
    }
}
foreach entry $doomed { odb::dbRow_destroy [lindex $entry 0] }
puts "top rows: [llength $doomed] rows within a macro halo or under a blockage removed"

# move tap cells out of the clock route
# A row that starts beside a macro can put a tap cell inside the clock route's blockage, where the detailed placer
# counts it as off its row (DPL-0004). Such a tap moves to the first site east of the blockage.
set moved 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach area $blocked {
        lassign $area area_left area_bottom area_right area_top
        if {[$cell xMax] <= $area_left || [$cell xMin] >= $area_right || [$cell yMax] <= $area_bottom || [$cell yMin] >= $area_top} continue
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] != [$cell yMin] || [$box xMin] > [$cell xMin] || [$box xMax] < [$cell xMax]} continue
            set site [[$row getSite] getWidth]
            set x [expr {[$box xMin] + (($area_right - [$box xMin] + $site - 1) / $site) * $site}]
            if {$x + [$cell getDX] > [$box xMax]} { utl::error FLW 967 "top rows: no site east of the clock route for [$inst getName]" }
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation $x [$cell yMin]
            $inst setPlacementStatus $status
            incr moved
            break
        }
        break
    }
}
puts "top rows: $moved tap cells moved out of the clock route"
