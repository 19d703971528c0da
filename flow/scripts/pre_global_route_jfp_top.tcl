# Top routing over the tiles

# M6 and M7 over the tiles carry only the power mesh, and the top's signals stay off them. The H-tree taps and the
# links meet the tiles at their edges, so the tiles' interiors lose their whole capacity on both layers, a few
# microns inside each edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset 3.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jfp_tile"} { continue }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) + $inset}]
    set bottom [expr {[$box yMin] / double($dbu) + $inset}]
    set right [expr {[$box xMax] / double($dbu) - $inset}]
    set top [expr {[$box yMax] / double($dbu) - $inset}]
    foreach layer {M6 M7} {
        set_global_routing_region_adjustment [list $left $bottom $right $top] -layer $layer -adjustment 1.0
    }
    puts [format "top routing: M6 and M7 closed over %s from %.1f %.1f to %.1f %.1f" [$inst getName] $left $bottom $right $top]
}

# The spine routes its tiles' buses across its macros, and the platform's derating of 25% on every layer left it
# short of horizontal tracks. It is lowered to 10% at the top.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
