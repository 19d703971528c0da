# Open and violation repair after routing

# The repair's router can reroute a net that it was not asked to touch and leave part of it unconnected: on the top
# it cut the H-tree's centre net from htree_east, with no violation reported. Sign-off's extraction then shows the
# net's pins apart, so the nets whose loads the final extraction leaves unannotated lose their wires and are
# routed again on their guides, until none is left or the rounds run out. The nets that the last router's report
# (JFP_OPENS_DRC_REPORT) names in a violation are routed again with them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(JFP_ROOT)/flow/scripts/repair_steps.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# list the nets that an extraction leaves unannotated
proc jfp_open_nets {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $report \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "repair_opens: no cell for pin $name" }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { error "repair_opens: no pin $name" }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # skip nets that drive nothing
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads} { dict set nets [$net getName] 1 }
    }
    return [dict keys $nets]
}

# list the signal nets that a router's report names in a violation
# The tree's root nets carry a rule of double spacing. Where the post-route repair's cells crowd a gated clock's
# root, the tile's router could not keep it from the rails (51 of its 69 violations lay on such nets and stood
# through twenty iterations), so a root net in a violation is routed again under the default rule.
# A cell named in a violation brings all its nets. A macro brings only the nets of its pins within
# JFP_OPENS_MACRO_REACH um of the violation: the top's route ended with three spacing violations between a wire and a
# sum bank's edge, and the 443 nets of those two macros, routed again, made 2,658 violations.
proc jfp_violation_nets {report} {
    if {![file readable $report]} { error "repair_opens: no router report $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^violation type:} $text]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::env(JFP_OPENS_MACRO_REACH) * $dbu)}]
    set nets [dict create]
    set macro_violations 0
    foreach entry [lrange [split [regsub -all -line {^violation type:} $text \x01] \x01] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
            error "repair_opens: a violation in $report has no box: [string trim $entry]"
        }
        foreach {- name} [regexp -all -inline -line {net:(\S+)} $entry] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "repair_opens: the report names net $name, which is not in the block" }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] 1
        }
        foreach {- name} [regexp -all -inline -line {inst:(\S+)} $entry] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} { error "repair_opens: the report names cell $name, which is not in the block" }
            set macro [[$inst getMaster] isBlock]
            if {$macro} { incr macro_violations }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                if {$macro} {
                    set box [$iterm getBBox]
                    if {[$box xMin] > round($x1 * $dbu) + $reach || [$box xMax] < round($x0 * $dbu) - $reach ||
                        [$box yMin] > round($y1 * $dbu) + $reach || [$box yMax] < round($y0 * $dbu) - $reach} continue
                }
                dict set nets [$net getName] 1
            }
        }
    }
    if {$count && ![dict size $nets]} { error "repair_opens: $count violations in $report name no signal net" }
    puts "repair_opens: $count violations in [file tail $report] ($macro_violations naming a macro), on [dict size $nets] signal nets"
    return [dict keys $nets]
}

set opens [jfp_open_nets $::env(RESULTS_DIR)/6_final.spef]
puts "repair_opens: [llength $opens] nets with pins that the final extraction does not reach: [lrange $opens 0 9]"
set violating [jfp_violation_nets $::env(REPORTS_DIR)/$::env(JFP_OPENS_DRC_REPORT)]
if {![llength $opens] && ![llength $violating]} {
    puts "repair_opens: nothing to route"
    exit
}

# route the open nets again
# The nets are routed the way the post-route repair routes its own, inside an incremental global route with the
# fillers out. A plain detailed route on the loaded database rewrote every net and dropped all the router's patches
# (17,161 minimum-area errors at sign-off).
remove_fillers
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
for {set round 1} {$round <= $::env(JFP_OPENS_ROUNDS)} {incr round} {
    global_route -start_incremental
    foreach name [lsort -unique [concat $opens $violating]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "repair_opens: net $name is not in the block" }

        # drop the root nets' double spacing
        set rule [$net getNonDefaultRule]
        if {$name in $violating && $rule ne "NULL"} {
            puts "repair_opens: net $name loses its rule [$rule getName]"
            $net setNonDefaultRule NULL
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental {*}$::env(JFP_ECO_GRT_ARGS)
    detailed_route -output_drc $::env(REPORTS_DIR)/opens_route_drc.rpt -droute_end_iter $::env(JFP_ECO_ROUTE_ITERATIONS) -verbose 1

    jfp_extract_apart $::env(RESULTS_DIR)/6_1_opens.spef
    set opens [jfp_open_nets $::env(RESULTS_DIR)/6_1_opens.spef]
    set violating [jfp_violation_nets $::env(REPORTS_DIR)/opens_route_drc.rpt]
    puts "repair_opens: round $round leaves [llength $opens] open nets ([lrange $opens 0 9]) and [llength $violating] nets in a violation"
    if {![llength $opens] && ![llength $violating]} break
}
if {[llength $opens]} { error "repair_opens: [llength $opens] nets still open after $::env(JFP_OPENS_ROUNDS) rounds" }
if {[llength $violating]} { puts "repair_opens: [llength $violating] nets are still in a violation after $::env(JFP_OPENS_ROUNDS) rounds" }
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
