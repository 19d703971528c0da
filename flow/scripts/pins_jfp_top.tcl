# Top pins

# The memory ports, AHB-Lite, the resets, hclk and the test ports sit on the west edge across the spine, on M4 and
# M6 in turn, from north to south: read port, write port, AHB-Lite, then clocks, resets and test. clk enters at
# the middle of the south edge, in the channel between SW and SE, on M7 for the H-tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile [[ord::get_db] findMaster jfp_tile]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set corner 1.0
set pin_length 0.384

proc port_names {block pattern} {
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    return [lsort -dictionary $names]
}

proc snap {x offset pitch} {
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# order the west edge from north to south
set west [concat [port_names $block mrd_*] [port_names $block mwr_*] [port_names $block ahb_*] \
    [port_names $block hclk] [port_names $block hresetn] [port_names $block rst_n] \
    [port_names $block scan_en] [port_names $block test_mode] [port_names $block scan_in*] [port_names $block scan_out*]]

# check that every port has a side
set placed [concat $west clk]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$term getName]] < 0} { utl::error FLW 951 "top pins: port [$term getName] belongs to no group" }
}

# find the M6 rows clear of the supply straps
# The M6 straps run out to the west edge, so a pin in a strap's rows, or within two tracks of them, has no way in.
lassign $::env(JFP_PDN_M6) ::jfp_m6_offset ::jfp_m6_width ::jfp_m6_spacing ::jfp_m6_pitch
set ::jfp_m6_halo 0.128
proc clear_of_m6_straps {y} {
    set phase [expr {$y - $::jfp_m6_offset + $::jfp_m6_width / 2 + $::jfp_m6_halo}]
    set phase [expr {$phase - floor($phase / $::jfp_m6_pitch) * $::jfp_m6_pitch}]
    return [expr {$phase > 2 * $::jfp_m6_width + $::jfp_m6_spacing + 2 * $::jfp_m6_halo}]
}
set ::jfp_m6_taken [dict create]
proc m6_place {y} {
    for {set step 0} {$step < 40} {incr step} {
        foreach candidate [list [expr {$y + $step * 0.064}] [expr {$y - $step * 0.064}]] {
            set key [format %.3f $candidate]
            if {[clear_of_m6_straps $candidate] && ![dict exists $::jfp_m6_taken $key]} {
                dict set ::jfp_m6_taken $key 1
                return $candidate
            }
        }
    }
    utl::error FLW 953 [format "top pins: no free M6 row near %.3f um" $y]
}

# place the west edge across the spine
set high [expr {$die_height - $tile_height - $corner}]
set low [expr {$tile_height + $corner}]
set count [llength $west]
set pitch [expr {($high - $low) / ($count + 1)}]
if {$pitch < 0.064} { utl::error FLW 952 [format "top pins: %d west-edge pins leave a pitch of %.3f um" $count $pitch] }
set slot 1
foreach name $west {
    set y [expr {$high - $slot * $pitch}]
    if {$slot % 2} {
        place_pin -pin_name $name -layer M4 -location [list 0 [snap $y 0.012 0.048]] -pin_size [list $pin_length 0.024] -force_to_die_boundary
    } else {
        set y [m6_place [snap $y 0.016 0.064]]
        place_pin -pin_name $name -layer M6 -location [list 0 $y] -pin_size [list $pin_length 0.032] -force_to_die_boundary
    }
    incr slot
}
puts [format "top pins: %d on the west edge at %.3f um" $count $pitch]

# place clk
set centre [snap [expr {$die_width / 2}] 0.016 0.064]
place_pin -pin_name clk -layer M7 -location [list $centre 0] -pin_size [list 0.032 $pin_length] -force_to_die_boundary
puts [format "top pins: clk at x = %.3f on the south edge" $centre]
