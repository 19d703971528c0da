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

# The sum banks' pin channels carry their 534 pins' access on M4 and the vias from it, and the banks block M1 to
# M4 on either side, so M3 and M5 in a channel are the pins' only vertical tracks there. A wire that only passes
# along a channel takes those tracks, and M5 over the banks would carry it as well. The detailed router of the
# build of commit a1366b6 left all its 317 violations in the west channel, on M2 to M5. Each channel's vertical
# layers lose the share of their capacity that JFP_PIN_CHANNEL_ADJUST gives, so that the global route leaves more
# of them to the pins.
source [file join [file dirname [info script]] channels_jfp_top.tcl]
foreach channel [jfp_pin_channels] {
    set box [lmap value $channel { expr {$value / double($dbu)} }]
    foreach {layer adjustment} $::env(JFP_PIN_CHANNEL_ADJUST) {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
    puts [format "top routing: pin channel from %.1f %.1f to %.1f %.1f derated by %s" {*}$box \
        $::env(JFP_PIN_CHANNEL_ADJUST)]
}
