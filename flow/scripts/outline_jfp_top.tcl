# Top outline

# The four tiles stand in a 2x2 array at the die's corners, with a channel of at most JFP_TILE_CHANNEL between the
# tiles of a row and the spine between the rows. The spine's height was fixed at RTL freeze (JFP_SPINE_HEIGHT), when
# it held the top's own cells and macros at 52% across the die's width; the utilization that it gives the present
# netlist is reported. The channel snaps down to 0.432 um, and the spine is a multiple of 2.16 um plus half an M4
# track (0.024), which with the tile's own outline keeps every tile's pins on the top's tracks. The core is the die:
# the tiles' outer edges are the die's edges.

set block [ord::get_db_block]
set db [ord::get_db]

# measure the tile
set tile [$db findMaster jfp_tile]
if {$tile eq "NULL"} { utl::error FLW 941 "top outline: the jfp_tile abstract is not loaded" }
set dbu [$block getDbUnitsPerMicron]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

# sum the spine's areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $tile} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# size the die
set channel [expr {floor($::env(JFP_TILE_CHANNEL) / 0.432) * 0.432}]
set die_width [expr {2 * $tile_width + $channel}]
set spine_height $::env(JFP_SPINE_HEIGHT)
if {abs(fmod($spine_height - 0.024, 2.16)) > 1e-6 && abs(fmod($spine_height - 0.024, 2.16) - 2.16) > 1e-6} {
    utl::error FLW 944 "top outline: spine height $spine_height um is not a multiple of 2.16 um plus 0.024"
}
set die_height [expr {2 * $tile_height + $spine_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $spine_height)}]

puts [format "top outline: tile %.3f x %.3f um, channel %.3f um" $tile_width $tile_height $channel]
puts [format "top outline: spine cells %.1f um2, macros %.1f um2, %.3f um tall, at %.1f%%" \
    $cell_area $macro_area $spine_height $utilization]
puts [format "top outline: die %.3f x %.3f um" $die_width $die_height]

# redraw the floorplan
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
