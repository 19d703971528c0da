# Last-violation repair of a routed level

# After the threshold-voltage stage a few hold and slew misses can stand on cells that have no twin left: on the
# build of commit 7adb49f, hold -1.6 ps at FF on two sum-bank inputs behind an RVT delay cell, and three long
# single-load wires of 113 um at up to 367 ps of slew at SS. This stage mends them with new cells alone: a delay
# cell in front of each register or macro input short of hold, and a buffer halfway along each single-load net whose
# load is over the slew limit. It times the level as sign-off does (the extracted parasitics first, then sign-off's
# functional constraints, so that the ports' reference pins are taken on the routed clock), keeps every other cell
# where it stands, and routes again only the nets that the new cells touch. Where nothing is short, or the router
# does not end clean, it writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(JFP_FIX_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(JFP_FIX_SOURCE).spef
}
set ::clock_tree_built 1
read_sdc $::env(JFP_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc jfp_fix_report {stage} {
    puts "fix: $stage"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
jfp_fix_report "before the repair"

# a cell by a pin's STA name, from the database
proc jfp_fix_inst {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} { error "fix: no cell for [get_full_name $pin] in the block" }
    return $inst
}
# the cell that drives a pin's net, from the database
proc jfp_fix_driver {pin} {
    jfp_fix_inst [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}
# a pin's location (dbu)
proc jfp_fix_xy {pin} {
    set inst [jfp_fix_inst $pin]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] - x y
    list $x $y
}
set new_cells {}

# The fillers come out first, so that the new cells find free sites, and the global router follows every change
# from here on, so that its incremental route takes the nets that the new cells make or move.
remove_fillers
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
global_route -start_incremental {*}$::env(JFP_ECO_GRT_ARGS)

# hold: a delay cell in front of each cell input short of JFP_FIX_HOLD_TARGET (ps) at its worst corner, where the
# setup slack keeps JFP_FIX_SETUP_GUARD (ps); the smallest of JFP_FIX_HOLD_CELLS that reaches the target stays
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(JFP_FIX_HOLD_TARGET)] {
    set pin [get_property $end endpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        puts "fix: hold at the port [get_full_name $pin] is left ([format %.2f [get_property $end slack]] ps)"
        continue
    }
    lappend hold_ends $pin
}
puts "fix: [llength $hold_ends] cell inputs short of $::env(JFP_FIX_HOLD_TARGET) ps of hold"
set hold_left 0
foreach pin $hold_ends {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $::env(JFP_FIX_SETUP_GUARD)} {
        puts [format "fix: %s left: hold %.2f ps, setup %.2f ps under the guard" $name $hold $setup]
        incr hold_left
        continue
    }
    lassign [jfp_fix_xy $pin] x y
    set index [llength $new_cells]
    set cells $::env(JFP_FIX_HOLD_CELLS)
    set made [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name fix_hold_$index -net_name fix_hold_${index}_net]
    # The new cell goes into the load's module, and its name and its net's get a number appended.
    set inst [sta::sta_to_db_inst $made]
    if {$inst eq "NULL" || $inst ne [jfp_fix_driver $pin]} { error "fix: the delay cell for $name was not made" }
    lappend new_cells $inst
    foreach cell [lrange $cells 1 end] {
        if {[get_property $pin slack_min] >= $::env(JFP_FIX_HOLD_TARGET)} break
        if {[get_property $pin slack_max] < $::env(JFP_FIX_SETUP_GUARD)} break
        replace_cell $made [lindex [get_lib_cells */$cell] 0]
    }
    puts [format "fix: %s gets %s: hold %.2f to %.2f ps, setup %.2f to %.2f ps" $name [[$inst getMaster] getName] \
        $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
}

# slew: a buffer halfway between the driver and the load of each single-load net whose load reaches the cells' slew
# limit (JFP_FIX_SLEW_LIMIT, ps) less JFP_FIX_SLEW_MARGIN (%)
set slew_nets {}
foreach sta_net [get_nets -hierarchical *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew > $::env(JFP_FIX_SLEW_LIMIT) * (1.0 - $::env(JFP_FIX_SLEW_MARGIN) / 100.0)} {
            lappend slew_nets $sta_net
            break
        }
    }
}
puts "fix: [llength $slew_nets] nets within $::env(JFP_FIX_SLEW_MARGIN)% of the slew limit"
set slew_left 0
foreach sta_net $slew_nets {
    set name [get_full_name $sta_net]
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
        puts "fix: $name left: [llength $drivers] drivers and [llength $loads] loads"
        incr slew_left
        continue
    }
    set before [get_property $loads slew_max]
    lassign [jfp_fix_xy $drivers] x0 y0
    lassign [jfp_fix_xy $loads] x1 y1
    set index [llength $new_cells]
    set made [insert_buffer -buffer_cell $::env(JFP_FIX_SLEW_BUFFER) -load_pins $loads \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name fix_slew_$index -net_name fix_slew_${index}_net]
    set inst [sta::sta_to_db_inst $made]
    if {$inst eq "NULL" || $inst ne [jfp_fix_driver $loads]} { error "fix: the buffer for $name was not made" }
    lappend new_cells $inst
    puts [format "fix: %s (%.1f um) gets a buffer halfway, its load was at %.1f ps" $name \
        [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] $before]
}
if {![llength $new_cells]} {
    puts "fix: nothing to repair ($hold_left hold ends and $slew_left nets left)"
    exit
}

# place the new cells beside the old, which stay where they stand
# Every other cell is locked while the detailed placer runs and gets its own status back after it. Each new cell
# keeps JFP_FIX_PADDING free sites at each side, so that its neighbours' pins keep their access points.
set statuses [dict create]
set new_names [lmap inst $new_cells { $inst getName }]
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst $::env(JFP_FIX_PADDING) $::env(JFP_FIX_PADDING)
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
check_placement -verbose

# route the nets of the new cells again, and those of the cells whose pins lose their access beside them
proc jfp_fix_unroute {insts} {
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
        }
    }
    return $count
}
puts "fix: [jfp_fix_unroute $new_cells] nets of [llength $new_cells] new cells lose their wires"
global_route -end_incremental {*}$::env(JFP_ECO_GRT_ARGS)
for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/fix_route_drc.rpt \
        -droute_end_iter $::env(JFP_ECO_ROUTE_ITERATIONS) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {![string match *DRT-1231* $message] || $round >= $::env(JFP_FIX_ACCESS_ROUNDS)} { error "fix: $message" }
    # DRT-1231: the named cells' nets lose their wires too, and the router runs again
    set cells {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] }
        if {$inst eq "NULL"} { error "fix: DRT-1231 names pin $pin, whose cell is not in the block" }
        lappend cells $inst
    }
    if {![llength $cells]} { error "fix: DRT-1231 without a pin that the message names" }
    puts "fix: access round [expr {$round + 1}]: [jfp_fix_unroute $cells] nets of [llength $cells] cells lose their wires"
}

# keep the repair only where the router ended clean
# The router reroutes nets that it was not asked to touch: the first run on the top left 6 violations after twenty
# iterations, four of them on the H-tree's centre net, whose wide M7 wire it had routed again. A database with
# violations is worse than the misses it mends, so then nothing is written and the threshold-voltage stage's
# database stands.
set report $::env(REPORTS_DIR)/fix_route_drc.rpt
if {![file readable $report]} { error "fix: the router wrote no report $report" }
set violations [regexp -all -line {^violation type:} [read [open $report]]]
if {$violations} {
    puts "fix: the router left $violations violations, so the [llength $new_cells] new cells are not kept"
    exit
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "fix: [llength $new_cells] new cells ($hold_left hold ends and $slew_left nets left)"
