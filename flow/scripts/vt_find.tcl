# Threshold-voltage repair of a routed level: the search for swaps

# A cell swapped for its twin of another threshold voltage keeps its footprint, pins and outline, so the routed
# wires stay as they are and no router runs. This session times the routed level on its extracted parasitics under
# sign-off's functional constraints, swaps cells for setup and slew (to a faster twin) and for hold (to a slower
# one), and writes the swaps to a list. It writes no database: the resizer swaps a cell only with a global route
# loaded (without one it stopped in grt::GlobalRouter::addDirtyNet), and a database written from such a session
# lost the wires of 140 nets on the top. vt_apply.tcl applies the list to the routed database by odb alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(JFP_VT_SOURCE).odb $::env(JFP_VT_SOURCE).sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
# The parasitics come before sign-off's constraints, as in sign-off, since the constraints take the ports' reference
# pins from the clock's arrival when they are read. Read the other way round on the build of commit 7adb49f, the
# AHB-Lite inputs' hold read -30.9 ps at FF against +1.7 ps in sign-off's order, and the hold rounds spent their
# swaps on them.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(JFP_VT_SOURCE).spef
}
read_sdc $::env(JFP_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
set_propagated_clock [all_clocks]

# the cells' masters before any swap
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# the threshold-voltage twins of a master, by the platform's name suffixes, slowest first
set flavors {R L SL}
proc jfp_vt_twin {master step} {
    global flavors
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} { return "" }
    set index [expr {[lsearch $flavors $flavor] + $step}]
    if {$index < 0 || $index >= [llength $flavors]} { return "" }
    set twin $stem[lindex $flavors $index]
    if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
    return $twin
}
proc jfp_vt_swap {inst twin} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
}

# mode switches: sign-off holds scan_en and test_mode at 0 in func and at 1 in shift. Hold does not depend on the
# period, so the shift mode's hold is read here by the case value alone.
proc jfp_vt_mode {value} {
    foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
        set_case_analysis $value [get_ports $port]
    }
}
proc jfp_vt_report {stage} {
    puts "vt: $stage"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    jfp_vt_mode 1
    puts "vt: shift mode hold"
    report_worst_slack -min
    jfp_vt_mode 0
    report_check_types -max_slew -max_capacitance -violators
}
jfp_vt_report "before the swaps"

# The resizer swaps a cell only with a global route loaded. Nothing of it is written.
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
global_route -start_incremental {*}$::env(JFP_ECO_GRT_ARGS)

# the pins of every path short of margin (ps), by name, read before any swap, since a swap retimes the design and
# the next search deletes the paths
proc jfp_vt_paths {delay margin} {
    set paths {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        set names {}
        foreach pin [[$end path] pins] { lappend names [get_full_name $pin] }
        lappend paths $names
    }
    return $paths
}
# a pin by its name, or "port" for a port; any other name stops the session
proc jfp_vt_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} { return $pin }
    if {[llength [get_ports -quiet $name]] == 1} { return port }
    error "vt: cannot find the pin $name"
}
# a path's cells, each as its output pin, instance and whether it is the launching register, from the path's end
# back to its launching register or input port, so that no cell of the clock network is taken
proc jfp_vt_path_cells {names} {
    global block
    set cells {}
    set first 1
    foreach name $names {
        set pin [jfp_vt_pin $name]
        # an output port ends the path, an input port begins it
        if {$pin eq "port"} { if {$first} { set first 0; continue }; break }
        set first 0
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} break
        if {[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getSigType] eq "CLOCK"} break
        set launch [[$inst getMaster] isSequential]
        lappend cells [list $pin $inst $launch]
        if {$launch} break
    }
    return $cells
}

# setup: the cells of each path short of JFP_VT_SETUP_MARGIN (ps) go to their next faster twin
# The resizer's own move (repair_timing -sequence vt_swap -match_cell_footprint) joins cells that are not twins: on
# the tile it swapped HB4xp67_ASAP7_75t_R, a hold delay cell, for BUFx4_ASAP7_75t_SL, whose pins differ, and
# BUFx2_ASAP7_75t_L for BUFx12f_ASAP7_75t_SL, whose outline differs, and hold fell from +8.5 to -20.1 ps. So the
# swaps are chosen here. In each round each short path gives up to JFP_VT_PER_PATH of its cells, those with the
# slowest output edges, from its end back to its launching register, where the hold slack at the cell's output keeps
# JFP_VT_HOLD_GUARD (ps). A path's pins run from its end to its start.
proc jfp_vt_setup_round {} {
    set paths [jfp_vt_paths max $::env(JFP_VT_SETUP_MARGIN)]
    set swapped 0
    set done [dict create]
    foreach names $paths {
        set candidates {}
        foreach cell [jfp_vt_path_cells $names] {
            lassign $cell pin inst
            if {[dict exists $done [$inst getName]] || [get_property $pin slack_min] < $::env(JFP_VT_HOLD_GUARD)} continue
            set twin [jfp_vt_twin [[$inst getMaster] getName] 1]
            if {$twin ne ""} { lappend candidates [list [get_property $pin slew_max] $inst $twin] }
        }
        foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 $::env(JFP_VT_PER_PATH)-1] {
            lassign $candidate - inst twin
            jfp_vt_swap $inst $twin
            dict set done [$inst getName] 1
            incr swapped
        }
    }
    return [list [llength $paths] $swapped]
}
for {set round 1} {$round <= $::env(JFP_VT_SETUP_ROUNDS)} {incr round} {
    lassign [jfp_vt_setup_round] short swapped
    puts "vt: setup round $round: $short paths short of the margin, $swapped cells to a faster twin"
    report_checks -path_delay max -format end
    if {!$swapped} break
}
jfp_vt_report "after the setup swaps"

# slew: each driver of a pin over its limit goes to its next faster twin, for up to JFP_VT_ROUNDS rounds
proc jfp_vt_slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers [dict create]
    set read 0
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} continue
        incr read
        set pin [jfp_vt_pin $name]
        if {$pin eq "port"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    # The report must give every pin that the timer counts, or the round would skip pins silently.
    set count [sta::max_slew_violation_count]
    if {$read != $count} { error "vt: read $read slew violations in the report, the timer counts $count" }
    return [dict keys $drivers]
}
for {set round 1} {$round <= $::env(JFP_VT_ROUNDS)} {incr round} {
    set swapped 0
    foreach name [jfp_vt_slew_drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set twin [jfp_vt_twin [[$inst getMaster] getName] 1]
        if {$twin eq ""} continue
        jfp_vt_swap $inst $twin
        incr swapped
    }
    puts "vt: slew round $round: $swapped drivers to a faster twin"
    if {!$swapped} break
}
jfp_vt_report "after the slew swaps"

# hold: a cell on the worst hold path of each end short of JFP_VT_HOLD_TARGET (ps) goes to its next slower twin,
# where the setup slack through the cell keeps JFP_VT_SETUP_GUARD (ps), in each mode, one cell an end a round
proc jfp_vt_hold_round {} {
    set swapped 0
    set done [dict create]
    foreach names [jfp_vt_paths min $::env(JFP_VT_HOLD_TARGET)] {
        foreach cell [jfp_vt_path_cells $names] {
            lassign $cell pin inst launch
            if {$launch} break
            if {[dict exists $done [$inst getName]]} break
            if {[get_property $pin slack_max] < $::env(JFP_VT_SETUP_GUARD)} continue
            set twin [jfp_vt_twin [[$inst getMaster] getName] -1]
            if {$twin eq ""} continue
            if {![dict exists $::slowed [$inst getName]]} { dict set ::slowed [$inst getName] [[$inst getMaster] getName] }
            jfp_vt_swap $inst $twin
            dict set done [$inst getName] 1
            incr swapped
            break
        }
    }
    return $swapped
}
set slowed [dict create]
foreach value {0 1} mode {func shift} {
    jfp_vt_mode $value
    for {set round 1} {$round <= $::env(JFP_VT_HOLD_ROUNDS)} {incr round} {
        set swapped [jfp_vt_hold_round]
        puts "vt: $mode hold round $round: $swapped cells to a slower twin"
        if {!$swapped} break
    }
}
jfp_vt_mode 0

# A slower twin can break a slew limit: such cells go back to their masters from before the hold swaps.
set reverted 0
foreach name [jfp_vt_slew_drivers] {
    if {![dict exists $slowed $name]} continue
    jfp_vt_swap [$block findInst $name] [dict get $slowed $name]
    incr reverted
}
puts "vt: $reverted cells back from their slower twin for slew"
jfp_vt_report "after the hold swaps"

# the list: instance, master before, master after
set out [open $::env(JFP_VT_LIST) w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "vt: $name is new; only swaps are allowed" }
    set master [[$inst getMaster] getName]
    set old [dict get $before $name]
    if {$master eq $old} continue
    if {$master ni [list [jfp_vt_twin $old -2] [jfp_vt_twin $old -1] [jfp_vt_twin $old 1] [jfp_vt_twin $old 2]]} {
        error "vt: $name went from $old to $master, which is not its threshold-voltage twin"
    }
    puts $out "$name $old $master"
    incr count
}
close $out
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $before]} {
    error "vt: the cell count changed from [dict size $before] to [llength [$block getInsts]]"
}
puts "vt: $count cells swapped, listed in $::env(JFP_VT_LIST)"
