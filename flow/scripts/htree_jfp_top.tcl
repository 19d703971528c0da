# Top clock H-tree

# The entry buffer sits at the clk pin on the south edge, a repeater halfway up the south channel and the centre
# buffer at the spine centre. The centre net runs east and west to one buffer at each tile column centre, in the
# gap between the column's two descriptor queues, and each column net runs up and down to its two tile clk pins.
# The top's own tree hangs from the centre net through the root buffer. Every level uses one buffer type, and the
# tree nets get double width and spacing.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set htree_master [$db findMaster $::env(JFP_HTREE_BUFFER)]
set root_master [$db findMaster $::env(JFP_HTREE_ROOT_BUFFER)]
foreach {name master} [list $::env(JFP_HTREE_BUFFER) $htree_master $::env(JFP_HTREE_ROOT_BUFFER) $root_master] {
    if {$master eq "NULL"} { utl::error FLW 941 "htree: buffer $name is missing" }
}

# place an instance at the free row site nearest to a point
proc jfp_htree_place {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set px [expr {round($x * $dbu) - $width / 2}]
    set py [expr {round($y * $dbu)}]
    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set sx [expr {max([$box xMin], min([$box xMax] - $width, $px))}]
        set sx [expr {[$box xMin] + (($sx - [$box xMin]) / $site_width) * $site_width}]
        set distance [expr {abs($sx - $px) + abs([$box yMin] - $py + [$box dy] / 2)}]
        if {$distance < $best_distance && [$box dx] >= $width} {
            set best [list $sx [$box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 942 "htree: no row for [$inst getName]" }
    lassign $best sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    puts [format "htree: %s (%s) at %.3f %.3f, %.2f um from its point" [$inst getName] [[$inst getMaster] getName] \
        [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# open the clock route's blockage at the H-tree's rows
# The detailed placer counts a cell inside a hard blockage as off its row, so the blockage is cut into pieces that
# leave out every row holding an H-tree buffer.
proc jfp_htree_unblock {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match htree_* [$inst getName]]} { continue }
        set box [$inst getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { continue }
        set box [$blockage getBBox]
        set left [$box xMin]
        set right [$box xMax]
        set cuts {}
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$x0 < $right && $left < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { lappend cuts [list $y0 $y1] }
        }
        if {[llength $cuts] == 0} { continue }
        set bottom [$box yMin]
        set top [$box yMax]
        odb::dbBlockage_destroy $blockage
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y0 y1
            if {$y0 > $bottom} { odb::dbBlockage_create $block $left $bottom $right $y0 }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$top > $bottom} { odb::dbBlockage_create $block $left $bottom $right $top }
        puts "htree: clock route blockage opened at [llength $cuts] rows"
    }
}

# make a buffer, place it and connect it
proc jfp_htree_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    jfp_htree_place $inst $x $y
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND}} { continue }
        if {[$term getIoType] eq "INPUT"} { $iterm connect $input_net } else { $iterm connect $output_net }
    }
    return $output_net
}

# find the tiles' clock pins
set clk_net [$block findNet clk]
set tile_pins {}
foreach name {u_tile_nw u_tile_sw u_tile_ne u_tile_se} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 943 "htree: tile $name is missing" }
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] ok x y
    dict set tile_pins $name [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
lassign [dict get $tile_pins u_tile_nw] - west_x north_y
lassign [dict get $tile_pins u_tile_sw] - - south_y
lassign [dict get $tile_pins u_tile_ne] - east_x
set centre_x [expr {([[$block getDieArea] xMax] / double($dbu)) / 2}]
set centre_y [expr {($north_y + $south_y) / 2}]
puts [format "htree: taps at x %.3f and %.3f, y %.3f and %.3f, centre %.3f %.3f" $west_x $east_x $south_y $north_y \
    $centre_x $centre_y]

# take the taps and the top's own sinks off the clock net
set own_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[[$iterm getInst] getName] in [dict keys $tile_pins]} {
        $iterm disconnect
    } else {
        lappend own_sinks $iterm
    }
}
foreach iterm $own_sinks { $iterm disconnect }

# build the trunk from the south entry to the spine centre
set entry_net [jfp_htree_buffer htree_entry $htree_master $centre_x 1.0 $clk_net]
set repeater_net [jfp_htree_buffer htree_channel $htree_master $centre_x [expr {$centre_y / 2}] $entry_net]
set centre_net [jfp_htree_buffer htree_centre $htree_master $centre_x [expr {$centre_y - 1.0}] $repeater_net]

# build the column level and connect the taps
set west_net [jfp_htree_buffer htree_west $htree_master $west_x $centre_y $centre_net]
set east_net [jfp_htree_buffer htree_east $htree_master $east_x $centre_y $centre_net]
[lindex [dict get $tile_pins u_tile_nw] 0] connect $west_net
[lindex [dict get $tile_pins u_tile_sw] 0] connect $west_net
[lindex [dict get $tile_pins u_tile_ne] 0] connect $east_net
[lindex [dict get $tile_pins u_tile_se] 0] connect $east_net

# hang the top's own tree from the centre
set own_net [jfp_htree_buffer htree_own $root_master $centre_x [expr {$centre_y - 2.0}] $centre_net]
$own_net rename clk_own
foreach iterm $own_sinks { $iterm connect $own_net }
puts "htree: [llength $own_sinks] own sinks on clk_own"

# double the trunk's spacing, and triple its width on M6 and M7
# Wide wires in the via stacks from the buffers up to M6 broke the rectangle-only rule at every join (48 of the 63
# violations that the detailed router left), so the lower layers keep the default width. The deck forbids an even
# multiple of the minimum width on M6 and M7 (M6.W.3, M7.W.3, 10 markers on the doubled trunk), so the trunk takes
# three times the minimum there.
create_ndr -name jfp_htree -spacing *2 -width {M6 *3 M7 *3}
foreach net [list $entry_net $repeater_net $centre_net $west_net $east_net] {
    assign_ndr -ndr jfp_htree -net [$net getName]
}
jfp_htree_unblock
set ::jfp_htree_nets [list clk htree_entry_net htree_channel_net htree_centre_net htree_west_net htree_east_net]
