# Tile pins

# The spine edge (south) carries every port but the row link, in groups from west (the die's outer edge) to east
# (its middle): fill and drain toward the loader and writer, ray_in above the tile's descriptor queue, control,
# status and scan, the spine link, and result next to the sum banks. clk sits at the centre. The pins are on M5 alone,
# because M3 and M5 tracks cannot both stay on the top's grid once the tile is mirrored. The row edge (east)
# carries the row link on M4, below the banks. Each link's input and output bits alternate, so every link wire crosses its gap straight.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set corner 1.0
set pin_length 0.384
set bank_height 42.0

proc port_names {block pattern} {
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    return [lsort -dictionary $names]
}

# Pair each input bit with the output bit of the same name.
proc interleave {block in_prefix out_prefix} {
    set keyed {}
    foreach name [port_names $block ${in_prefix}*] { lappend keyed [list [string range $name [string length $in_prefix] end] 0 $name] }
    foreach name [port_names $block ${out_prefix}*] { lappend keyed [list [string range $name [string length $out_prefix] end] 1 $name] }
    set names {}
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] { lappend names [lindex $entry 2] }
    return $names
}

proc snap {x offset pitch} {
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# order the spine edge
set south [concat \
    [port_names $block fill_valid] [port_names $block fill_addr*] [port_names $block fill_data*] \
    [port_names $block drain_valid] [port_names $block drain_addr*] [port_names $block drain_data_valid] [port_names $block {drain_data\[*}] \
    [port_names $block ray_in_*] \
    [port_names $block rst_n] [port_names $block tile_index*] [port_names $block cfg_*] [port_names $block status_*] \
    [port_names $block scan_en] [port_names $block test_mode] [interleave $block scan_in scan_out] \
    [interleave $block spine_in_ spine_out_] \
    [port_names $block result_*]]
set east [interleave $block row_in_ row_out_]

# check that every port has a side
set placed [concat $south $east clk]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$term getName]] < 0} { utl::error FLW 911 "tile pins: port [$term getName] belongs to no group" }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} { utl::error FLW 912 "tile pins: a port belongs to two groups" }

# place the spine edge
set count [llength $south]
set pitch [expr {($die_right - $die_left - 2 * $corner) / ($count + 2)}]
if {$pitch < 0.096} { utl::error FLW 913 [format "tile pins: %d spine-edge pins leave a pitch of %.3f um" $count $pitch] }
set centre [expr {($die_left + $die_right) / 2}]
place_pin -pin_name clk -layer M5 -location [list [snap $centre 0.012 0.048] $die_bottom] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
set slot 0
foreach name $south {
    set x [expr {$die_left + $corner + ($slot + 1) * $pitch}]
    if {$slot == $count / 2} { incr slot; set x [expr {$die_left + $corner + ($slot + 1) * $pitch}] }
    place_pin -pin_name $name -layer M5 -location [list [snap $x 0.012 0.048] $die_bottom] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    incr slot
}
puts [format "tile pins: %d on the spine edge at %.3f um, clk at x = %.3f" [expr {$count + 1}] $pitch $centre]

# place the row edge
set count [llength $east]
set low [expr {$die_bottom + $corner}]
set high [expr {$die_top - $bank_height - 2 * $corner}]
set pitch [expr {($high - $low) / ($count + 1)}]
if {$pitch < 0.096} { utl::error FLW 914 [format "tile pins: %d row-edge pins leave a pitch of %.3f um" $count $pitch] }
set slot 1
foreach name $east {
    place_pin -pin_name $name -layer M4 -location [list $die_right [snap [expr {$low + $slot * $pitch}] 0.012 0.048]] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr slot
}
puts [format "tile pins: %d on the row edge at %.3f um" $count $pitch]
