# Post-route repair

# The routed level is repaired with its extracted parasitics: slew first, then setup and hold. Only the nets whose
# pins moved or changed lose their wires, and the router then routes those alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(JFP_ROOT)/flow/scripts/repair_steps.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(JFP_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# hold the ports that JFP_ECO_CASE names
# The flow leaves test_mode free, and times its switching at the whole period. Sign-off holds it in both modes, so
# at the top its paths through the reset bypass would draw the setup repair away from the paths that sign-off times.
foreach {port value} [expr {[info exists ::env(JFP_ECO_CASE)] ? $::env(JFP_ECO_CASE) : {}}] {
    set_case_analysis $value [get_ports $port]
}

proc jfp_eco_report {stage} {
    puts "eco: $stage"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
jfp_eco_report "before repair"

# note where every cell stands
proc jfp_cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# route again the nets whose pins changed or moved
# The router recomputes pin access beside every changed cell, and an untouched pin there can then find no access
# point that its old wire leaves free (DRT-1231, on a scan flop's SI or SE pin beside a new delay cell). The router's
# message names the pin: the nets of its cell and of the cells within JFP_ECO_ACCESS_X across and JFP_ECO_ACCESS_Y
# up or down of it lose their wires, and the router runs again, for up to JFP_ECO_ACCESS_ROUNDS rounds. The cells
# within JFP_ECO_BESIDE_X and JFP_ECO_BESIDE_Y of every changed cell can lose their wires from the start, though at
# 1.0 and 0.3 um that took 5,169 nets in the tile, which the router left at 5,800 violations after two iterations.
# Only after those rounds does every net lose its wires, the clock nets included, and get routed again on its
# guides (the earlier builds' fallback, which kept the clock wires, stalled at 209 violations; with them freed it
# converged). Returns 1 after such a full reroute.
proc jfp_touch {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set ::jfp_touched [$net getName] $net }
    }
}
# the cells whose boxes come within reach_x across and reach_y up or down of any of the given cells
proc jfp_beside {insts reach_x reach_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set beside_x [expr {round($reach_x * $dbu)}]
    set beside_y [expr {round($reach_y * $dbu)}]
    set bucket [expr {5 * $dbu}]
    set zones [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set zone [list [expr {[$box xMin] - $beside_x}] [expr {[$box yMin] - $beside_y}] \
            [expr {[$box xMax] + $beside_x}] [expr {[$box yMax] + $beside_y}]]
        lassign $zone x0 y0 x1 y1
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} { dict lappend zones $bx,$by $zone }
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set hit 0
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket && !$hit} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket && !$hit} {incr by} {
                if {![dict exists $zones $bx,$by]} continue
                foreach zone [dict get $zones $bx,$by] {
                    lassign $zone x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { set hit 1; break }
                }
            }
        }
        if {$hit} { lappend found $inst }
    }
    return $found
}
proc jfp_destroy_touched {} {
    foreach net [dict values $::jfp_touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
# runs the detailed router; returns the cells named by DRT-1231, or an empty list once it finishes
proc jfp_detailed_route {} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(JFP_ECO_ROUTE_ITERATIONS) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} { return {} }
    if {![string match *DRT-1231* $message]} { error $message }
    set block [ord::get_db_block]
    set cells {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "eco: DRT-1231 names pin $pin, whose cell is not in the block" }
        puts "eco: pin $pin has no access point"
        lappend cells $inst
    }
    if {![llength $cells]} { error "eco: DRT-1231 without a pin that the message names: $message" }
    return $cells
}
# counts the violations in the repair router's report
proc jfp_route_violations {} {
    set report $::env(REPORTS_DIR)/eco_route_drc.rpt
    if {![file readable $report]} { error "eco: the router wrote no report $report" }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
proc jfp_reroute {before} {
    set block [ord::get_db_block]
    set ::jfp_touched [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
        lappend changed $inst
        jfp_touch $inst
    }
    set removed 0
    dict for {name -} $before {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    set own [dict size $::jfp_touched]

    # add the nets of the cells beside them
    set beside [jfp_beside $changed $::env(JFP_ECO_BESIDE_X) $::env(JFP_ECO_BESIDE_Y)]
    foreach inst $beside { jfp_touch $inst }
    puts "eco: [llength $changed] cells changed, $removed removed (fillers included), [llength $beside] cells beside them"
    puts "eco: [dict size $::jfp_touched] nets to route again, $own of them on the changed cells"
    jfp_destroy_touched

    # route the touched nets
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(JFP_ECO_GRT_ARGS)
    set reason "pins still lack access points after $::env(JFP_ECO_ACCESS_ROUNDS) rounds"
    for {set round 1} {$round <= $::env(JFP_ECO_ACCESS_ROUNDS)} {incr round} {
        set cells [jfp_detailed_route]
        if {![llength $cells]} {
            set violations [jfp_route_violations]
            if {!$violations || !$::env(JFP_ECO_FULL_REROUTE)} { return 0 }
            set reason "the router left $violations violations"
            break
        }
        set ::jfp_touched [dict create]
        foreach inst [jfp_beside $cells $::env(JFP_ECO_ACCESS_X) $::env(JFP_ECO_ACCESS_Y)] {
            jfp_touch $inst
        }
        puts "eco: access round $round: [llength $cells] cells without access, [dict size $::jfp_touched] nets beside them lose their wires"
        jfp_destroy_touched
    }
    if {!$::env(JFP_ECO_FULL_REROUTE)} {
        error "eco: $reason"
    }
    puts "eco: $reason, so every net is routed again"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(JFP_ECO_ROUTE_ITERATIONS) -verbose 1
    return 1
}

set block [ord::get_db_block]
set before [jfp_cell_places]

# repair
remove_fillers
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
global_route -start_incremental

# estimate every net from the global route where asked
# The top's repair adds buffers whose nets have no parasitics in the SPEF, and sized them for no wire. From the
# global route, the resizer estimates each new net as the global router routes it.
if {$::env(JFP_ECO_PARASITICS) in {global_route extracted_and_global_route}} {
    estimate_parasitics -global_routing
    jfp_eco_report "on the global route's parasitics"
}

# take the extraction again for every net that it covers
# The resizer then estimates from the global route only the nets that it builds or changes.
if {$::env(JFP_ECO_PARASITICS) eq "extracted_and_global_route"} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    jfp_eco_report "on the extraction, with the global route's estimates for new nets"
}
jfp_repair_timing eco_hold

# keep the new and resized cells off their neighbours where asked
# On the top, the router lost the access point of a scan flop's SI pin beside the repair's cells in its second
# iteration (DRT-1231), and the access round that followed routed every changed net again from the start. A gap of
# JFP_ECO_PADDING sites at each side of those cells leaves the neighbours' pins their access.
if {$::env(JFP_ECO_PADDING) > 0} {
    # The padding goes on the database's cells, since STA's name lookup fails on escaped hierarchical names.
    set padded 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        dpl::set_padding_inst $inst $::env(JFP_ECO_PADDING) $::env(JFP_ECO_PADDING)
        incr padded
    }
    puts "eco: $padded new or resized cells keep $::env(JFP_ECO_PADDING) sites free at each side"
}
detailed_placement
check_placement -verbose

# route the changed nets
set rerouted_all [jfp_reroute $before]

# repair setup once more after a full reroute
# The new wires move every path's delay. Setup is read again on freshly extracted parasitics and repaired by
# sizing alone, whose changed nets are then routed again.
if {$rerouted_all} {
    jfp_extract_apart $::env(RESULTS_DIR)/6_1_rerouted.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_1_rerouted.spef
    }
    jfp_eco_report "after the full reroute"
    if {[sta::worst_slack_cmd max] < 0} {
        set before [jfp_cell_places]
        global_route -start_incremental
        repair_timing -setup -setup_margin $::env(JFP_ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
        detailed_placement
        check_placement -verbose
        jfp_reroute $before
    }
}
check_antennas

# fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
estimate_parasitics -global_routing
jfp_eco_report "after repair, before extraction"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
