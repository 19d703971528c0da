# Top macro placement

# Tiles: NW R0, NE MY, SW MX, SE R180 at the die's corners, so the spine links cross the spine straight and the
# row link crosses its channel straight. They are placed by odb, because the rows stop up to a site or a row short
# of the die edge and place_macro keeps macros inside the rows. The outlines keep their pins on the tracks. Descriptor queues: each against the spine edge of the tile it feeds,
# centred below or above that tile's ray_in pins. Unless they are to be stacked, and the spine is tall enough, the
# south tile's queue moves outward by its width. Sum banks: two facing pairs (MY, R0) in the middle of
# the spine, either side of the clock route. The clock route (south channel up to the spine centre) is kept free
# of cells by a placement blockage.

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
foreach {name place} $tiles {
    lassign $place orient across up index
    set x [expr {$across eq "west" ? $ray_centre : $die_width - $ray_centre}]
    set x [expr {$x - $queue_width / 2}]
    if {!$stacked && $up eq "south"} {
        set x [expr {$across eq "west" ? $x - $queue_width - 2.0 : $x + $queue_width + 2.0}]
    }
    set x [down $x 0.432]
    set y [expr {$up eq "south" ? $spine_bottom : [down [expr {$spine_top - $queue_height}] 0.048]}]
    place_macro -macro_name [[dict get $queues $index] getName] -location [list $x $y] -orientation R0
}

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
set west_x [down [expr {$centre - $channel / 2 - 2 * $bank_width - $pin_channel}] 0.432]
set east_x [down [expr {$centre + $channel / 2}] 0.432]
foreach {name x orient} [list \
        [lindex $banks 0] $west_x MY \
        [lindex $banks 1] [expr {$west_x + $bank_width + $pin_channel}] R0 \
        [lindex $banks 2] $east_x MY \
        [lindex $banks 3] [expr {$east_x + $bank_width + $pin_channel}] R0] {
    place_macro -macro_name $name -location [list [down $x 0.054] $y] -orientation $orient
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
