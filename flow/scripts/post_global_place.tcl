# Checks after global placement

# stitch the scan chains
if {[env_var_exists_and_non_empty JFP_SCAN_STITCH_TCL]} {
    source $::env(JFP_SCAN_STITCH_TCL)
}

# split the tie cells' fanout again
# The floorplan gives each tie load its own tie cell, but the timing-driven placement then removes the buffers
# behind them, so that one tie cell drove up to 189 inputs (the tile's slew misses at sign-off). Each load gets a
# tie cell beside it again; the legaliser places them. The placement stage no longer has the platform's tie
# settings, so the tie cells are taken from the netlist.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set library [get_name [get_property [lindex [get_lib_cell [$master getName]] 0] library]]
            dict set tie_pins $library/[$master getName]/[$mterm getName] 1
        }
    }
}
foreach tie_pin [dict keys $tie_pins] {
    repair_tie_fanout -separation 0 $tie_pin
}

# re-read the constraints and find patterns that match nothing
# The flow sources this file inside a procedure, so the list of misses lives in the global namespace.
set ::unmatched_patterns {}
proc checked_get {command args} {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend flags $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {[llength $patterns]} {
        set found [unchecked_$command {*}$flags $patterns]
    } else {
        set found [unchecked_$command {*}$flags]
    }
    if {"-quiet" ni $flags} {
        if {![llength $patterns] && ![llength $found]} { lappend ::unmatched_patterns "$command $args" }
        foreach pattern $patterns {
            if {![llength [unchecked_$command -quiet {*}$flags [list $pattern]]]} { lappend ::unmatched_patterns "$command $flags $pattern" }
        }
    }
    return $found
}
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $getters {
    rename ::$command ::unchecked_$command
    interp alias {} ::$command {} checked_get $command
}
set read_status [catch {read_sdc $::env(JFP_SDC)} read_message]
foreach command $getters {
    interp alias {} ::$command {}
    rename ::unchecked_$command ::$command
}
if {$read_status} { utl::error FLW 931 "constraints: $::env(JFP_SDC) fails to read: $read_message" }
foreach entry $::unmatched_patterns { puts "constraints: matches nothing: $entry" }
if {[llength $::unmatched_patterns]} { utl::error FLW 932 "constraints: [llength $::unmatched_patterns] patterns match nothing" }
puts "constraints: every pattern matches"

# find unconstrained and unclocked endpoints
# The top's asynchronous resets are bounded by set_max_delay alone, so only they may lack an input delay.
set free_inputs {}
if {$::env(DESIGN_NAME) eq "jfp_top"} { set free_inputs {rst_n hresetn} }
set problems 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $error 0]
    set objects {}
    foreach object [lrange $error 1 end] {
        if {[string match "*input*delay*" $message] && [lsearch -exact $free_inputs $object] >= 0} continue
        lappend objects $object
    }
    if {![llength $objects]} continue
    puts "timing setup: $message"
    foreach object [lrange $objects 0 19] { puts "  $object" }
    incr problems
}
if {$problems} { utl::error FLW 933 "timing setup: $problems kinds of problem, listed above" }
puts "timing setup: every endpoint is constrained and clocked"

# check the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst [lindex $macros $index]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is [$inst getPlacementStatus], not fixed" }
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend illegal "$name is off the manufacturing grid" }
    foreach other [lrange $macros [expr {$index + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend illegal "$name lies over row [$row getName]"
            break
        }
    }
}
foreach entry $illegal { puts "macros: $entry" }
if {[llength $illegal]} { utl::error FLW 934 "macros: [llength $illegal] illegal placements" }
puts "macros: [llength $macros] macros placed legally"

# check the supplies
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$term getMTerm] getSigType]} {
            if {$floating < 20} { puts "supplies: [$inst getName]/[[$term getMTerm] getName] is not on a [[$term getMTerm] getSigType] net" }
            incr floating
        }
    }
}
if {$floating} { utl::error FLW 935 "supplies: $floating supply pins are not connected" }
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "supplies: every supply pin is connected, and both grids are whole"

# check the floorplan against its targets
set ::check_legalized 0
source $::env(JFP_CHECK_FLOORPLAN)
