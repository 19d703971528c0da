# Top macro placement

# Tiles: NW R0, NE MY, SW MX, SE R180 at the die's corners, so the spine links cross the spine straight and the
# row link crosses its channel straight. They are placed by odb, because the rows stop up to a site or a row short
# of the die edge and place_macro keeps macros inside the rows. The outlines keep their pins on the tracks.
# Sum banks: two facing pairs (MY, R0) side by side at the east end of the spine, halfway up. The banks block M2 and
# M4, the spine's lower horizontal layers, so they stand where only the buses of the east tiles' own pins cross
# them. The west pair's pin channel is centred on the east tiles' clk pins, so that the H-tree's east branch, the
# east drain merge and the accumulator's read path can stand in it, next to the drain pins. Descriptor queues: the
# north tile's queue is centred on its ray_in pins, unless the banks are in the way, and the south tile's queue
# stands beside it toward the spine centre, within its tile's span, so that the west queues do not face each other
# across the spine and the east ones overlap as little as the banks allow. The clock route (south channel up to the spine
# centre) is kept free of cells by a placement blockage.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set tile [$db findMaster jfp_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set channel [expr {$die_width - 2 * $tile_width}]
set spine_bottom $tile_height
set spine_top [expr {$die_height - $tile_height}]
set centre [expr {$die_width / 2}]

proc micron {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc down {x pitch} { expr {floor($x / $pitch + 1e-6) * $pitch} }

# place the tiles
set tiles {
    u_tile_sw {MX   west south 0}
    u_tile_nw {R0   west north 1}
    u_tile_ne {MY   east north 2}
    u_tile_se {R180 east south 3}
}
foreach {name place} $tiles {
    lassign $place orient across up index
    if {[$block findInst $name] eq "NULL"} { utl::error FLW 961 "top macros: tile $name is missing" }
    set x [expr {$across eq "west" ? 0 : $die_width - $tile_width}]
    set y [expr {$up eq "south" ? 0 : $die_height - $tile_height}]
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# find the tile's ray_in pins across its width
set ray_left 1e9
set ray_right -1e9
foreach term [$tile getMTerms] {
    if {![string match ray_in_* [$term getName]]} continue
    set box [$term getBBox]
    set ray_left [expr {min($ray_left, [micron [$box xMin]])}]
    set ray_right [expr {max($ray_right, [micron [$box xMax]])}]
}
set ray_centre [expr {($ray_left + $ray_right) / 2}]

# find the tile's clk pin, the centre of its column's H-tree branch
set clk_term [$tile findMTerm clk]
if {$clk_term eq "NULL"} { utl::error FLW 965 "top macros: the tile has no clk pin" }
set clk_x [micron [[$clk_term getBBox] xCenter]]

# place the sum banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { utl::error FLW 964 "top macros: found [llength $banks] sum banks, expected 4" }
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set pin_channel 10.0
set y [down [expr {($spine_bottom + $spine_top - $bank_height) / 2}] 0.048]
set banks_left [down [expr {$die_width - $clk_x - $pin_channel / 2 - $bank_width}] 0.432]
if {$banks_left + 4 * $bank_width + 2 * $pin_channel > $die_width} { utl::error FLW 966 "top macros: the sum banks overrun the die" }
set x $banks_left
foreach {name orient gap} [list [lindex $banks 0] MY $pin_channel [lindex $banks 1] R0 0.0 \
        [lindex $banks 2] MY $pin_channel [lindex $banks 3] R0 0.0] {
    place_macro -macro_name $name -location [list [down $x 0.054] $y] -orientation $orient
    set x [expr {$x + $bank_width + $gap}]
}
puts [format "top macros: sum banks from %.3f to %.3f um across" $banks_left $x]

# place the descriptor queues
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {![regexp {g_queue\\?\[(\d+)\\?\]} [$inst getName] -> index]} { utl::error FLW 962 "top macros: queue [$inst getName] names no tile" }
    dict set queues $index $inst
}
if {[dict size $queues] != 4} { utl::error FLW 963 "top macros: found [dict size $queues] descriptor queues, expected 4" }
set queue_master [[dict get $queues 0] getMaster]
set queue_width [micron [$queue_master getWidth]]
set queue_height [micron [$queue_master getHeight]]
set stacked [expr {$::env(JFP_QUEUES_STACKED) && 2 * $queue_height + 2.0 <= $spine_top - $spine_bottom}]
foreach {column north south} {west 1 0 east 2 3} {
    if {$column eq "west"} {
        set x [expr {$ray_centre - $queue_width / 2}]
        set inward [expr {$queue_width + $::env(JFP_QUEUE_GAP)}]
    } else {
        set x [expr {min($die_width - $ray_centre - $queue_width / 2, $banks_left - 1.0 - $queue_width)}]
        set inward [expr {-$queue_width - 2.0}]
    }
    set north_x $x
    set south_x [expr {$stacked ? $x : $x + $inward}]
    if {$column eq "east"} { set south_x [expr {max($south_x, $die_width - $tile_width + 0.432)}] }
    if {$column eq "west" && $south_x + $queue_width > $tile_width} {
        utl::error FLW 967 "top macros: queue $south overruns its tile's span at a gap of $::env(JFP_QUEUE_GAP) um"
    }
    set north_y [down [expr {$spine_top - $queue_height}] 0.048]
    place_macro -macro_name [[dict get $queues $north] getName] -location [list [down $north_x 0.432] $north_y] -orientation R0
    place_macro -macro_name [[dict get $queues $south] getName] -location [list [down $south_x 0.432] $spine_bottom] -orientation R0
}

# keep the passages between each column's queues for wires
# Where a column's north and south queues overlap across, the band between them is the spine's only straight
# passage on M2 and M4 there; where they do not, the passage turns round their near corners. Cells placed in it
# take its tracks for their own pins, so a soft placement blockage keeps the band, or the corner, for wires alone
# (soft, so that the rows across it stay whole and the clock route's rules pass it by).
set margin $::env(JFP_PASSAGE_MARGIN)
if {$margin > 0} {
    foreach {column north south} {west 1 0 east 2 3} {
        set n [[dict get $queues $north] getBBox]
        set s [[dict get $queues $south] getBBox]
        set a [expr {max([$n xMin], [$s xMin])}]
        set b [expr {min([$n xMax], [$s xMax])}]
        set left [expr {[micron [expr {min($a, $b)}]] - $margin}]
        set right [expr {[micron [expr {max($a, $b)}]] + $margin}]
        set bottom [expr {[micron [$s yMax]] - $margin}]
        set top [expr {[micron [$n yMin]] + $margin}]
        set passage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
        $passage setSoft
        puts [format "top macros: %s queues' passage kept free of cells from %.3f %.3f to %.3f %.3f" $column $left $bottom \
            $right $top]
    }
}

# fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# keep the clock route free
# A strip down the middle of the south channel is kept for the H-tree's trunk and buffers. The channel's sides hold
# the tie cells of the south tiles' unused row-link inputs, whose pins face it.
set route_left [expr {$centre - $::env(JFP_CLOCK_ROUTE_WIDTH) / 2}]
set route_right [expr {$centre + $::env(JFP_CLOCK_ROUTE_WIDTH) / 2}]
set route [odb::dbBlockage_create $block [expr {round($route_left * $dbu)}] 0 \
    [expr {round($route_right * $dbu)}] [expr {round(($spine_bottom + $spine_top) / 2 * $dbu)}]]
puts [format "top macros: clock route blocked from %.3f to %.3f um across, up to %.3f um" \
    $route_left $route_right [expr {($spine_bottom + $spine_top) / 2}]]
