# Jackfruit-FP timing procs for the flat and tile runs

# Take a setting from FLAT_<NAME> in the environment or from a Tcl variable flat_<name>.
proc setting {name {default ""}} {
    set variable flat_[string tolower $name]
    if {[info exists ::$variable]} { return [set ::$variable] }
    if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} { return $::env(FLAT_$name) }
    if {$default eq ""} { error "flat: FLAT_$name is not set" }
    return $default
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set results [setting RESULTS $root/build/flow/results/asap7]
set corner [setting CORNER slow]
set mode [setting MODE func]
set tile_netlist [setting TILE_NETLIST $results/jfp_tile/base/6_final.v]
set tile_spef [setting TILE_SPEF $results/jfp_tile/base/6_final.spef]
set started [clock seconds]

proc progress {text} {
    puts "flat: $::corner $::mode: $text ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

proc ps {value} { return [format %.2f $value] }

# check and read the corner's views
# The standard-cell views must be the corner's own and cover all three threshold voltages. The macros have only
# their typical views.
proc read_views {corner cell_views macros} {
    if {$corner ni {slow fast}} { error "flat: corner '$corner' is neither slow nor fast" }
    if {![info exists ::env(FLOW_HOME)]} { error "flat: FLOW_HOME is not set" }
    set macro_views {}
    foreach macro $macros { lappend macro_views $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib }
    foreach file [concat $cell_views $macro_views] {
        if {![file readable $file]} { error "flat: $file is missing" }
    }
    set process [dict get {slow SS fast FF} $corner]
    foreach view $cell_views {
        if {![string match *_${process}_* [file tail $view]]} { error "flat: $view is no $corner view" }
    }
    foreach vt {RVT LVT SLVT} {
        if {[lsearch -glob $cell_views *_${vt}_*] < 0} { error "flat: the $corner views have no $vt library" }
    }
    progress "reading [llength $cell_views] cell views and [llength $macro_views] macro views"
    foreach view [concat $cell_views $macro_views] { read_liberty $view }
}

# check the annotation
# A driver without loads (a dummy clock load, an unused macro output or input port) has no net to extract, so
# only drivers with loads count. A partly annotated driver counts as unannotated; its loads, listed below it with
# a deeper indent, are skipped. Only input ports may go without parasitics, and at most limit of them.
proc check_annotation {limit} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    set unannotated_inside {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            set pin [sta::get_port_pin $port]
        } else {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { error "flat: can't find '$name' from the annotation report" }
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
        }
        $connected finish
        if {!$loads} continue
        lappend unannotated $name
        if {$port eq ""} { lappend unannotated_inside $name }
    }
    progress "[llength $unannotated] loaded nets without parasitics"
    if {[llength $unannotated_inside] || [llength $unannotated] > $limit} {
        error "flat: [llength $unannotated] loaded nets have no parasitics, [llength $unannotated_inside] of them\
            inside (at most $limit input ports may have none): [lrange $unannotated 0 9]"
    }
    return $unannotated
}

# read the constraints
# The port budgets count from the mean clock arrival, which the SDC measures only on a built tree.
proc read_constraints {sdc} {
    progress "reading $sdc"
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$::mode eq "shift"} { free_clock_gates }
}

# clock the gated registers in shift mode
# With SE held at 1, OpenSTA disables the clock gate's rising CLK to GCLK arc and leaves every register behind it
# unclocked. The shift value of scan_en is therefore set on the pins that it reaches, the clock gates' SE pins
# excepted: each gate then passes its clock, which is what it does while scan_en is 1, and the constants that
# reach every other pin stay as they were. (Generated clocks on the gates' outputs served too, but the link
# searches then did not end.)
proc leaf_constants {} {
    set values [dict create]
    foreach instance [get_cells -hierarchical *] {
        if {![$instance is_leaf]} continue
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            set value [sta::pin_sim_logic_value $pin]
            if {$value in {0 1}} { dict set values [get_full_name $pin] [list $value $pin] }
        }
        $pins finish
    }
    return $values
}

proc free_clock_gates {} {
    set before [leaf_constants]
    set held {}
    set gate_pins {}
    foreach instance [get_cells -hierarchical *] {
        if {![$instance is_leaf]} continue
        set cell [get_property $instance ref_name]
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[get_property $pin lib_pin_name] ne "SE"} continue
            if {[string match ICG* $cell]} {
                lappend gate_pins $pin
            } elseif {[dict exists $before [get_full_name $pin]]} {
                lappend held $pin [lindex [dict get $before [get_full_name $pin]] 0]
            }
        }
        $pins finish
    }
    if {![llength $gate_pins]} { error "flat: no clock gate has an SE pin" }
    unset_case_analysis [get_ports scan_en]
    foreach {pin value} $held { set_case_analysis $value $pin }

    # Only the clock gates' SE pins and the buffers between scan_en and the pins held above may lose their value.
    set after [leaf_constants]
    set freed {}
    set changed {}
    dict for {name entry} $before {
        lassign $entry value pin
        if {[dict exists $after $name] && [lindex [dict get $after $name] 0] eq $value} continue
        set cell [get_property [$pin instance] ref_name]
        if {$pin in $gate_pins} {
            lappend freed $name
        } elseif {![regexp {^(BUF|HB)} $cell]} {
            lappend changed "$name ($cell)"
        }
    }
    if {[llength $changed]} {
        error "flat: freeing the clock gates changed [llength $changed] other constants, such as [lrange $changed 0 4]"
    }
    if {[llength $freed] != [llength $gate_pins]} {
        error "flat: [llength $freed] of [llength $gate_pins] clock gates' SE pins were freed"
    }
    progress "[llength $gate_pins] clock gates' SE pins freed, [expr {[llength $held] / 2}] scan enables held"
}

# Return the worst path's slack and pins, read at once because the next search deletes the path ends.
proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    return [list [ps [expr {[$end slack] * 1e12}]] [get_full_name [[[$end path] start_path] pin]] \
        [get_full_name [$end pin]]]
}

# port groups
# Each group is a name, a direction and the ports' patterns. Every port of a level lies in exactly one group or
# is named as ungrouped.
set tile_port_groups {
    spine_link   in  {spine_in_valid spine_in_data* spine_out_ready}
    spine_link   out {spine_in_ready spine_out_valid spine_out_data*}
    row_link     in  {row_in_valid row_in_data* row_out_ready}
    row_link     out {row_in_ready row_out_valid row_out_data*}
    ray_in       in  {ray_in_valid}
    ray_in_data  in  {ray_in_data*}
    ray_in       out {ray_in_ready}
    fill         in  {fill_*}
    drain        in  {drain_valid drain_addr*}
    drain        out {drain_data*}
    result       in  {result_ready}
    result       out {result_*}
    cfg          in  {cfg_*}
    status       out {status_*}
    tile_index   in  {tile_index*}
    reset        in  {rst_n}
    scan         in  {scan_in*}
    scan         out {scan_out*}
}
set tile_ungrouped {clk scan_en test_mode}

# Chains 0 to 11 run on clk and chain 12 on hclk.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set top_port_groups [list \
    memory_read  in  {mrd_*} \
    memory_read  out {mrd_*} \
    memory_write in  {mwr_*} \
    memory_write out {mwr_*} \
    ahb          in  {ahb_*} \
    ahb          out {ahb_*} \
    core_reset   in  {rst_n} \
    bus_reset    in  {hresetn} \
    core_scan    in  $core_scan_in \
    core_scan    out $core_scan_out \
    bus_scan     in  {scan_in[12]} \
    bus_scan     out {scan_out[12]}]
set top_ungrouped {clk hclk scan_en test_mode}

# Return the ports of a group, or the pins of an instance of a level, in one direction.
proc group_members {patterns direction {instance ""}} {
    set found {}
    foreach pattern $patterns {
        if {$instance eq ""} {
            set objects [get_ports -quiet $pattern]
        } else {
            set objects [get_pins -quiet $instance/$pattern]
        }
        foreach object $objects {
            if {[get_property $object direction] eq "${direction}put"} { lappend found $object }
        }
    }
    return $found
}

proc port_name {object} { return [lindex [split [get_full_name $object] /] end] }

# Check that every port lies in exactly one group; objects are the level's ports or an instance's pins.
proc check_grouping {level groups ungrouped objects {instance ""}} {
    set count [dict create]
    foreach object $objects { dict set count [port_name $object] 0 }
    foreach {group direction patterns} $groups {
        set members [group_members $patterns $direction $instance]
        if {![llength $members]} { error "flat: the $level group $group $direction has no port" }
        foreach member $members { dict incr count [port_name $member] }
    }
    dict for {name times} $count {
        set expected [expr {[regexp {^([^\[]+)} $name -> bus] && $bus in $ungrouped ? 0 : 1}]
        if {$times != $expected} {
            error "flat: the $level port $name lies in $times groups, not $expected"
        }
    }
}

# Read the port budgets of the constraints in force: {port {max value min value kind delay|max_delay}}.
# OpenSTA writes them back in the constraints' own unit (ps), one port and one side to a line.
proc port_budgets {file} {
    file mkdir [file dirname $file]
    write_sdc -no_timestamp $file
    set budgets [dict create]
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text \n] {
        regsub -all {\s+} $line " " line
        if {[regexp {^set_(?:input|output)_delay (\S+) .*-(max|min) .*\[get_ports \{([^\}]+)\}\]$} $line \
                -> value side port]} {
            dict set budgets $port $side $value
            dict set budgets $port kind delay
        } elseif {[regexp {^set_max_delay } $line] && ![regexp { -(to|through) } $line]} {
            if {![regexp { -from \[get_ports \{([^\}]+)\}\]} $line -> port]} continue
            if {![regexp { (-?[0-9.]+)$} $line -> value]} { error "flat: no value in '$line' of $file" }
            dict set budgets $port max $value
            dict set budgets $port kind max_delay
        } elseif {[regexp {^set_(input|output)_delay } $line]} {
            error "flat: can't read the port delay '$line' of $file"
        }
    }
    return $budgets
}

# Return one group's budget as its kind, maximum and minimum, each value shared by all ports or "mixed".
proc group_budget {budgets members} {
    set values {kind {} max {} min {}}
    foreach member $members {
        set name [get_name $member]
        foreach key {kind max min} {
            set value none
            if {[dict exists $budgets $name $key]} { set value [dict get $budgets $name $key] }
            if {$key ne "kind" && $value ne "none"} { set value [ps $value] }
            dict lappend values $key $value
        }
    }
    set shared {}
    foreach key {kind max min} {
        set distinct [lsort -unique [dict get $values $key]]
        lappend shared [expr {[llength $distinct] == 1 ? [lindex $distinct 0] : "mixed"}]
    }
    return $shared
}

# Return {port setup_ps hold_ps} for each member, with the worst slack at the cells beside the port inside the
# level: the loads of an input, the driver of an output. Flat and alone, the same cell sees the same inside path,
# so the two slacks differ by what the outside leaves of its budget. A port with no timed path reads none.
proc port_pin_slacks {members direction {instance ""}} {
    set rows {}
    foreach member $members {
        if {$instance eq ""} {
            set pin [sta::get_port_pin $member]
        } else {
            set pin $member
        }
        set slacks {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_leaf] || [$other is_top_level_port]} continue
            if {$instance ne "" && ![string match $instance/* [get_full_name $other]]} continue
            if {!($direction eq "in" ? [$other is_load] : [$other is_driver])} continue
            foreach check {setup hold} side {max min} {
                set value [get_property $other slack_$side]
                if {[string is double -strict $value] && abs($value) < 1e6} { dict lappend slacks $check $value }
            }
        }
        $connected finish
        set row [list [port_name $member]]
        foreach check {setup hold} {
            set value none
            if {[dict exists $slacks $check]} { set value [ps [tcl::mathfunc::min {*}[dict get $slacks $check]]] }
            lappend row $value
        }
        lappend rows $row
    }
    return $rows
}

# rows of the port file, by section
set port_rows [dict create budgets {} slack {} paths {} pins {}]
proc add_port_row {section row} { dict lappend ::port_rows $section $row }

# Time one port group for setup and hold. Inputs are searched from the members and outputs to them, unless a
# search is given.
proc time_port_group {level group direction members {search {}}} {
    if {![llength $search]} { set search [list [expr {$direction eq "in" ? "-from" : "-to"}] $members] }
    progress "timing the $level ports $group $direction ([llength $members])"
    set values {}
    foreach check {setup hold} delay {max min} {
        set path [worst_path $delay {*}$search]
        if {[llength $path]} {
            lappend values [lindex $path 0]
            add_port_row paths [list $level $group $direction $check {*}$path]
        } else {
            lappend values none
        }
    }
    add_port_row slack [list $level $group $direction [llength $members] {*}$values]
}

# Write the port file: run lines and the rows by section, then [end].
proc write_port_file {path title run} {
    file mkdir [file dirname $path]
    set out [open $path.partial w]
    puts $out "# $title"
    puts $out "\[run\]"
    foreach {key value} $run { puts $out "$key $value" }
    foreach {section header} {
            budgets "level group direction kind max_ps min_ps"
            slack "level group direction ports setup_ps hold_ps"
            paths "level group direction check slack_ps startpoint endpoint"
            pins "level group direction instance port setup_ps hold_ps"} {
        puts $out "\[$section\]"
        puts $out "# $header"
        foreach row [dict get $::port_rows $section] { puts $out [join $row] }
    }
    puts $out "\[end\]"
    close $out
    file rename -force $path.partial $path
    progress "port groups timed, figures in $path"
}
