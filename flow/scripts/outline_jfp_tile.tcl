# Tile outline

# The core holds the scan netlist's cells and the eight banks at JFP_TILE_UTILIZATION. Its width is the larger of
# what the spine-edge pins need, at one pin every 0.096 um (every second M5 track), and the width of a core 1.2
# times wider than tall. The die adds CORE_MARGIN all round and snaps to 0.432 um across and 2.16 um up, plus half
# an M5 track across (0.012) and half an M4 track up (0.024): a tile mirrored at the top (MY, MX, R180) then
# keeps its pins on the top's tracks, which place_macro requires (MPL-0005).

set block [ord::get_db_block]
set margin $::env(CORE_MARGIN)

# sum areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(JFP_TILE_UTILIZATION)}]

# count spine-edge pins
set spine_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![string match row_* [$term getName]]} { incr spine_pins }
}

# size the core
set pin_width [expr {$spine_pins * 0.096 + 2.0}]
set shape_width [expr {sqrt($core_area * 1.2)}]
set core_width [expr {max($pin_width, $shape_width)}]
set core_height [expr {$core_area / $core_width}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432 + 0.012}]
set die_height [expr {ceil(($core_height + 2 * $margin) / 2.16) * 2.16 + 0.024}]

puts [format "tile outline: cells %.1f um2, banks %.1f um2, core %.1f um2 at %s%%" $cell_area $macro_area $core_area $::env(JFP_TILE_UTILIZATION)]
puts [format "tile outline: %d spine-edge pins need %.2f um, shape needs %.2f um" $spine_pins $pin_width $shape_width]
puts [format "tile outline: die %.3f x %.3f um" $die_width $die_height]

# redraw the floorplan
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
