# Repair steps shared by the top's global-route stage and the post-route repair

# Slew and capacitance first, then setup, then hold with the delay cells, on the parasitics that the caller has set.
# The settings are the repair's (flow/eco.mk). The delay cells that mend hold take names that start with prefix.
proc jfp_repair_timing {prefix} {
    set block [ord::get_db_block]
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design -slew_margin $::env(JFP_ECO_SLEW_MARGIN) -cap_margin $::env(JFP_ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(JFP_ECO_SETUP_MARGIN) -repair_tns 100 {*}$::env(JFP_ECO_SETUP_ARGS)
    unset_dont_use $::env(JFP_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(JFP_ECO_SETUP_MARGIN)

    # mend the hold misses that the repair leaves
    # With only extracted parasitics, repair_timing -hold inserted nothing on the tile's port paths (RSZ-0064),
    # though their setup slack was about 90 ps. Each endpoint still short of JFP_ECO_HOLD_TARGET at the fast corner
    # gets a delay cell in front of its pin, one a round, while its setup slack keeps JFP_ECO_SETUP_GUARD after the
    # cell's cost.
    set hold_cell [lindex [get_lib_cells */$::env(JFP_ECO_HOLD_CELL)] 0]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    for {set round 1} {$round <= $::env(JFP_ECO_HOLD_ROUNDS)} {incr round} {
        # Read every end's pin first, since the next search deletes the path ends.
        set ends {}
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::env(JFP_ECO_HOLD_TARGET)] {
            lappend ends [$end pin]
        }
        set pins {}
        foreach pin $ends {
            if {[$pin is_top_level_port]} continue
            if {[get_property $pin slack_max] < $::env(JFP_ECO_SETUP_GUARD)} continue
            lappend pins $pin
        }
        if {![llength $pins]} break
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            insert_buffer -buffer_cell [get_name $hold_cell] -load_pins $pin -location $location \
                -buffer_name ${prefix}_${round}_$inserted -net_name ${prefix}_net_${round}_$inserted
            incr inserted
        }
        puts "$prefix: hold round $round: [llength $pins] delay cells"
        report_worst_slack -min
    }
    puts "$prefix: $inserted delay cells inserted for hold"
    set_dont_use $::env(JFP_HOLD_CELLS)
}

# Extract the loaded block into spef, in a session of its own
# extract_parasitics rewrites the wires of the block that it reads: it orders each net's paths into one and drops
# the router's patches. On the routed tile it left 3 of 68,541 patch rectangles and made 7 nets end in a stub of
# 3 nm that the DEF and the GDS draw 6 nm shorter than the database. The block is therefore written out and
# extracted by a second session, and the wires of this one stay as the router left them.
proc jfp_extract_apart {spef} {
    set db_file [file rootname $spef].extract.odb
    write_db $db_file
    set ::env(JFP_EXTRACT_DB) $db_file
    set ::env(JFP_EXTRACT_SPEF) $spef
    file delete $spef
    exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 $::env(JFP_ROOT)/flow/scripts/extract_apart.tcl \
        >@ stdout 2>@ stderr
    file delete $db_file
    if {![file exists $spef]} { error "jfp_extract_apart: the extraction wrote no $spef" }
}
