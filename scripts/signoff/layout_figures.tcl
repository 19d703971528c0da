# Layout figures

fconfigure stdout -buffering line

# settings and files
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "layout_figures: setting $name is missing, so the figures cannot be made" }
    return $::env($name)
}
proc readable {path} {
    if {![file readable $path]} { error "layout_figures: $path is missing" }
    return $path
}

# progress and figure lines
set level [setting LAYOUT_FIGURES_LEVEL]
set failures 0
proc say {message} { puts "layout_figures: $::level $message" }
proc figure {name value bound verdict} {
    puts [format "FIGURE %-9s %-24s %-44s %-12s %s" $::level $name $value $bound $verdict]
    if {$verdict eq "FAIL"} { incr ::failures }
}
proc judge {pass} { expr {$pass ? "PASS" : "FAIL"} }

# Open a database beside any other, and check that it holds the level.
proc open_database {path} {
    set db [odb::dbDatabase_create]
    say "reading $path"
    odb::read_db $db [readable $path]
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} { error "layout_figures: $path holds no design" }
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $::level} { error "layout_figures: $path holds [$block getName], not $::level" }
    return $block
}

# Sum the instances of a block by kind, in um2. Fill is left out, taps are kept apart, and every standard cell
# must carry a threshold suffix.
proc tally {block} {
    set dbu [$block getDbUnitsPerMicron]
    set sums [dict create cells 0 cell_area 0.0 slvt 0 slvt_area 0.0 hold 0 hold_area 0.0 tap_area 0.0 macro_area 0.0 scan 0]
    set tiles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        set type [$master getType]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$type eq "CORE_SPACER"} continue
        if {$type eq "CORE_WELLTAP"} {
            dict set sums tap_area [expr {[dict get $sums tap_area] + $area}]
            continue
        }
        if {[$master isBlock]} {
            if {$cell eq "jfp_tile"} { lappend tiles $inst; continue }
            dict set sums macro_area [expr {[dict get $sums macro_area] + $area}]
            continue
        }
        if {![string match CORE* $type]} { error "layout_figures: [$inst getName] is a $cell of class $type, which the figures do not know" }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> threshold]} { error "layout_figures: [$inst getName] is a $cell, which has no threshold suffix" }
        dict incr sums cells
        dict set sums cell_area [expr {[dict get $sums cell_area] + $area}]
        if {$threshold eq "SL"} {
            dict incr sums slvt
            dict set sums slvt_area [expr {[dict get $sums slvt_area] + $area}]
        }
        if {[string match HB* $cell] || [string match hold* [lindex [split [$inst getName] /] end]]} {
            dict incr sums hold
            dict set sums hold_area [expr {[dict get $sums hold_area] + $area}]
        }
        if {[string match SDF* $cell]} { dict incr sums scan }
    }
    dict set sums tiles $tiles
    return $sums
}

# Give the utilization in percent. At the top it is measured on the spine, the band across the die between the
# tile rows that holds the top's own cells and macros. The channels between the tiles of a row carry only the
# clock trunk, the row link and tie cells.
proc utilization {label block sums} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set tiles [dict get $sums tiles]
    if {[llength $tiles]} {
        set spine_bottom [$core yMin]
        set spine_top [$core yMax]
        foreach tile $tiles {
            set box [$tile getBBox]
            if {[$box yMin] <= [$core yMin]} { set spine_bottom [expr {max($spine_bottom, [$box yMax])}] }
            if {[$box yMax] >= [$core yMax]} { set spine_top [expr {min($spine_top, [$box yMin])}] }
        }
        if {$spine_top <= $spine_bottom} { error "$label: no spine between the tile rows" }
        set core_area [expr {double([$core dx]) * ($spine_top - $spine_bottom) / $dbu / $dbu}]
    }
    set used [expr {[dict get $sums cell_area] + [dict get $sums tap_area] + [dict get $sums macro_area]}]
    say [format "%s: cells %.1f, taps %.1f and macros %.1f um2 over %.1f um2" $label [dict get $sums cell_area] \
        [dict get $sums tap_area] [dict get $sums macro_area] $core_area]
    return [expr {100.0 * $used / $core_area}]
}

# Without a mode the session judges areas and cell mixes, with one it times the final layout in that mode.
if {![info exists ::env(LAYOUT_FIGURES_MODE)] || $::env(LAYOUT_FIGURES_MODE) eq ""} {
    set final [open_database [setting LAYOUT_FIGURES_DB]]
    set floorplan [open_database [setting LAYOUT_FIGURES_FLOORPLAN]]
    set target [setting LAYOUT_FIGURES_UTILIZATION]

    # check the hold masters
    # A hold cell that the library lacks would simply never be counted, so every one the flow frees must exist.
    set db [[$final getChip] getDb]
    foreach size {1 2 3 4} {
        foreach threshold {R L SL} {
            if {[$db findMaster HB${size}xp67_ASAP7_75t_$threshold] eq "NULL"} { error "layout_figures: master HB${size}xp67_ASAP7_75t_$threshold is missing from the final database" }
        }
    }

    # count the final cells
    say "counting the cells of the final layout"
    set sums [tally $final]
    set cells [dict get $sums cells]
    set cell_area [dict get $sums cell_area]
    if {!$cells} { error "layout_figures: the final database holds no standard cell" }
    say "$cells standard cells"

    # judge the hold-buffer area
    set share [expr {100.0 * [dict get $sums hold_area] / $cell_area}]
    figure hold_buffer_area [format "%.2f%% (%d cells, %.1f um2)" $share [dict get $sums hold] [dict get $sums hold_area]] "< 10%" [judge [expr {$share < 10.0}]]

    # judge the SLVT share
    set share [expr {100.0 * [dict get $sums slvt] / $cells}]
    set area_share [expr {100.0 * [dict get $sums slvt_area] / $cell_area}]
    figure slvt_share [format "%.2f%% (%d cells, %.2f%% of area)" $share [dict get $sums slvt] $area_share] "<= 28%" [judge [expr {$share <= 28.0}]]

    # judge the starting utilization
    # The floorplan database must come after the scan swap, which the outline was sized from.
    say "counting the cells of the floorplan"
    set start_sums [tally $floorplan]
    if {![dict get $start_sums scan]} { error "layout_figures: the floorplan holds no scan flop, so it comes before the scan swap" }
    if {[llength [dict get $start_sums tiles]] != [llength [dict get $sums tiles]]} { error "layout_figures: the floorplan and the final layout hold different numbers of tiles" }
    set start [utilization floorplan $floorplan $start_sums]
    set end [utilization final $final $sums]
    figure starting_utilization [format "%.2f%% (final %.2f%%)" $start $end] "${target}% +/- 1" [judge [expr {abs($start - $target) <= 1.0}]]
} else {
    set mode [setting LAYOUT_FIGURES_MODE]
    set sdc [readable [setting LAYOUT_FIGURES_SDC]]
    set spef [readable [setting LAYOUT_FIGURES_SPEF]]
    set database [readable [setting LAYOUT_FIGURES_DB]]
    set nldm [file join [setting FLOW_HOME] platforms asap7 lib NLDM]

    # list each corner's Liberty
    set corners {slow SS fast FF}
    set libraries [dict create]
    foreach {corner kit_corner} $corners {
        foreach threshold {RVT LVT SLVT} {
            foreach name [list AO_${threshold}_${kit_corner}_nldm_211120.lib.gz INVBUF_${threshold}_${kit_corner}_nldm_220122.lib.gz \
                    OA_${threshold}_${kit_corner}_nldm_211120.lib.gz SEQ_${threshold}_${kit_corner}_nldm_220123.lib \
                    SIMPLE_${threshold}_${kit_corner}_nldm_211120.lib.gz] {
                dict lappend libraries $corner [readable [file join $nldm asap7sc7p5t_$name]]
            }
        }
    }

    # load the layout
    define_corners slow fast
    say "$mode: reading $database"
    read_db $database
    set block [ord::get_db_block]
    if {[$block getName] ne $level} { error "layout_figures: $database holds [$block getName], not $level" }

    # add the macros' views
    # The kit's macros have only a typical view, which serves both corners. The tile has one view per corner.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
    }
    foreach macro [lsort -unique $macros] {
        foreach {corner kit_corner} $corners {
            if {$macro eq "jfp_tile"} {
                dict lappend libraries $corner [readable [file join [setting LAYOUT_FIGURES_VIEWS] jfp_tile_$corner.lib]]
            } else {
                dict lappend libraries $corner [readable [file join $nldm $macro.lib]]
            }
        }
    }

    # read the timing views and parasitics
    foreach {corner kit_corner} $corners {
        say "$mode: reading the $corner Liberty"
        foreach library [dict get $libraries $corner] { read_liberty -corner $corner $library }
        read_spef -corner $corner $spef
    }

    # record the clock-path limits
    # set_max_transition passes every limit on a clock through this command, so the limits are caught as they are
    # set, however the SDC spells them.
    set clock_limits {}
    rename ::sta::set_slew_limit_clk ::sta::layout_figures_slew_limit_clk
    proc ::sta::set_slew_limit_clk {clock rise_fall path min_max slew} {
        if {$path eq "clk" && $min_max eq "max"} { lappend ::clock_limits [list [sta::get_name $clock] $rise_fall $slew] }
        ::sta::layout_figures_slew_limit_clk $clock $rise_fall $path $min_max $slew
    }

    # read the mode's constraints
    # The SDC places its port delays against the built tree, so the tree is marked as built first.
    say "$mode: reading $sdc"
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} { error "layout_figures: $sdc cannot be read: $message" }
    set clocks [all_clocks]
    if {![llength $clocks]} { error "layout_figures: $sdc defines no clock, so it was not read as a mode" }
    set_propagated_clock $clocks
    set unit [sta::unit_scale_abbrev_suffix time]
    set described {}
    foreach clock $clocks { lappend described [format "%s %g %s" [get_name $clock] [get_property $clock period] $unit] }
    say "$mode: $sdc read, clocks [join $described {, }]"

    # find the clock-tree pins
    set clock_pins {}
    foreach pin [get_pins -hierarchical *] {
        if {![$pin is_hierarchical] && [sta::is_clock $pin]} { lappend clock_pins $pin }
    }
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock $pin]} { lappend clock_pins $pin }
    }
    if {![llength $clock_pins]} { error "layout_figures: no clock-tree pin found in $mode" }
    say "$mode: [llength $clock_pins] clock-tree pins"

    # Give the worst slew of a set of pins at a corner, in the SDC's time unit, with its pin and edge.
    proc worst_slew {pins corner edges} {
        set scene [list [sta::find_scene $corner]]
        set worst {-1 none none}
        foreach pin $pins {
            foreach vertex [$pin vertices] {
                foreach edge $edges {
                    set slew [$vertex slew_scenes_string $edge $scene max 0 4]
                    if {![string is double -strict $slew]} { error "layout_figures: the slew '$slew' at [get_full_name $pin] cannot be read" }
                    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin] $edge] }
                }
            }
        }
        return $worst
    }

    # judge the clock-pin slew
    if {![llength $clock_limits]} {
        foreach {corner kit_corner} $corners {
            lassign [worst_slew $clock_pins $corner {rise fall}] slew pin edge
            figure clock_pin_slew_${mode}_$corner [format "%.1f %s at %s (%s)" $slew $unit $pin $edge] "no limit" N/A
        }
        say "$mode: the clock-pin slew check does not apply, because [file tail $sdc] sets no clock-path transition limit (set_max_transition -clock_path)"
    } else {
        foreach limit $clock_limits {
            lassign $limit clock_name rise_fall limit_slew
            set bound [sta::time_sta_ui $limit_slew]
            set edges [expr {$rise_fall eq "rise_fall" ? {rise fall} : [list $rise_fall]}]
            set suffix [expr {$rise_fall eq "rise_fall" ? $clock_name : "${clock_name}_$rise_fall"}]
            set pins {}
            foreach pin $clock_pins {
                if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} { lappend pins $pin }
            }
            if {![llength $pins]} { error "layout_figures: the limit on $clock_name reaches no clock-tree pin" }
            foreach {corner kit_corner} $corners {
                lassign [worst_slew $pins $corner $edges] slew pin edge
                figure clock_pin_slew_${mode}_${corner}_$suffix [format "%.1f %s at %s (%s)" $slew $unit $pin $edge] [format "<= %g %s" $bound $unit] [judge [expr {$slew <= $bound}]]
            }
        }
    }
}

# verdict
if {$failures} { error "layout_figures: $level fails $failures figures" }
say "done"
