# Jackfruit-FP flat timing

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

set top_netlist [setting TOP_NETLIST $results/jfp_top/base/6_final.v]
set top_spef [setting TOP_SPEF $results/jfp_top/base/6_final.spef]
set sdc $root/constraints/jfp_top.$mode.sdc
set figures [setting OUT $root/build/flat/$corner/$mode/figures.txt]
set ports_file [setting PORTS [file join [file dirname $figures] ports.txt]]
set unannotated_limit [setting UNANNOTATED_LIMIT 4]
set tiles {sw nw ne se}

# read the views
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
    if {![file readable $file]} { error "flat: $file is missing" }
}
set cell_views [setting LIBERTY]
read_views $corner $cell_views {fakeram7_256x32 fakeram7_64x256 fakeram_256x128}

# link both levels
progress "reading $top_netlist and $tile_netlist"
read_verilog $top_netlist
read_verilog $tile_netlist
link_design jfp_top

foreach tile $tiles {
    set instance [get_cells -quiet u_tile_$tile]
    if {$instance eq "" || [$instance is_leaf]} { error "flat: u_tile_$tile is not linked to the tile's netlist" }
}

# Each leaf instance without a Liberty cell is a black box; the final netlists carry no physical-only cells.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $instance] }
}
if {[llength $black_boxes]} {
    error "flat: [llength $black_boxes] black boxes after linking, such as [lrange $black_boxes 0 4]"
}

# read the parasitics
progress "reading $top_spef"
read_spef $top_spef
foreach tile $tiles {
    progress "reading $tile_spef into u_tile_$tile"
    read_spef -path u_tile_$tile $tile_spef
}

# check the annotation
set unannotated [check_annotation $unannotated_limit]

# read the constraints
read_constraints $sdc

# derate the tile banks
# The top's constraints derate only the top's own macros. The tile's banks also have only a typical view, so
# they take the same 10% as in the tile's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# read back the top's port budgets, before the path groups below swell the constraints
set budgets [port_budgets [file rootname $ports_file].sdc]

# sort the instances by level
foreach level [concat top $tiles] { set cells($level) {} }
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} continue
    if {[regexp {^u_tile_(sw|nw|ne|se)/} [get_full_name $instance] -> tile]} {
        lappend cells($tile) $instance
    } else {
        lappend cells(top) $instance
    }
}
set from_spine [concat $cells(top) [all_inputs]]
set to_spine [concat $cells(top) [all_outputs]]
set tile_cells [concat $cells(sw) $cells(nw) $cells(ne) $cells(se)]

# time the links
# Each link is named by its direction, from the sending tile to the receiving one, and takes in every pin that
# the sender drives into the receiver, ready included. The links are searched with -through and not as path
# groups, because this OpenSTA puts a path into a group by -from and -to alone and ignores the group's -through.
set links {
    sw nw {spine_in_valid spine_in_data* spine_out_ready}
    nw sw {spine_in_valid spine_in_data* spine_out_ready}
    ne se {spine_in_valid spine_in_data* spine_out_ready}
    se ne {spine_in_valid spine_in_data* spine_out_ready}
    nw ne {row_in_valid row_in_data* row_out_ready}
    ne nw {row_in_valid row_in_data* row_out_ready}
}
set worst {}
set directions {}
foreach {from to ports} $links {
    set pins {}
    foreach port $ports { lappend pins {*}[get_pins u_tile_$to/$port] }
    if {[llength $pins] != 194} { error "flat: u_tile_$to has [llength $pins] link pins from $from, not 194" }
    progress "timing the link $from->$to"
    foreach check {setup hold} delay {max min} {
        dict set worst link_${from}_$to $check [worst_path $delay -from $cells($from) -through $pins -to $cells($to)]
    }
    lappend directions ${from}_$to
}

# group the other paths
# A path may fall in several groups, and each group's worst path is found on its own.
group_path -name top -from $from_spine -to $to_spine
group_path -name tile_to_spine -from $tile_cells -to $to_spine
group_path -name spine_to_tile -from $from_spine -to $tile_cells
foreach tile $tiles {
    group_path -name inside -from $cells($tile) -to $cells($tile)
}
set groups {top inside tile_to_spine spine_to_tile}
foreach from $tiles {
    foreach to $tiles {
        if {$from eq $to} continue
        if {"${from}_$to" in $directions} {
            group_path -name tiles_${from}_$to -from $cells($from) -to $cells($to)
            lappend groups tiles_${from}_$to
        } else {
            group_path -name tiles_other -from $cells($from) -to $cells($to)
        }
    }
}
lappend groups tiles_other

# time the design
progress "timing every path"
foreach check {setup hold} delay {max min} {
    set path [worst_path $delay]
    if {![llength $path]} { error "flat: no $check paths at all" }
    dict set worst all $check $path
    progress "worst $check slack [lindex $path 0] ps"
    foreach group $groups {
        dict set worst $group $check [worst_path $delay -path_group $group]
    }
}
progress "paths timed"
set groups {all top inside tile_to_spine spine_to_tile}
foreach direction $directions { lappend groups link_$direction tiles_$direction }
lappend groups tiles_other

# time the port groups
# A tile group takes the paths through its pins on all four instances, and a top group those from or to its
# ports. The top's budgets are read back from the constraints in force; the tile's own apply only to the tile
# alone (tile_ports.tcl).
foreach tile $tiles {
    check_grouping tile $tile_port_groups $tile_ungrouped [get_pins u_tile_$tile/*] u_tile_$tile
}
check_grouping top $top_port_groups $top_ungrouped [get_ports *]
foreach level {tile top} {
    foreach {group direction patterns} [set ${level}_port_groups] {
        if {$level eq "tile"} {
            set members {}
            foreach tile $tiles {
                set pins [group_members $patterns $direction u_tile_$tile]
                foreach row [port_pin_slacks $pins $direction u_tile_$tile] {
                    add_port_row pins [list tile $group $direction u_tile_$tile {*}$row]
                }
                lappend members {*}$pins
            }
            time_port_group $level $group $direction $members [list -through $members]
        } else {
            set members [group_members $patterns $direction]
            add_port_row budgets [list $level $group $direction {*}[group_budget $budgets $members]]
            time_port_group $level $group $direction $members
        }
    }
}
write_port_file $ports_file "jfp_top flat slack per port group, $corner corner, $mode mode" [list level flat \
    corner $corner mode $mode top_netlist $top_netlist top_spef $top_spef tile_netlist $tile_netlist \
    tile_spef $tile_spef sdc $sdc]

# measure the clock arrivals
# A sink is the active clock pin of a register or macro. The arrivals are those of the pin's own active edge.
proc active_edge {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set edge_name ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup "Reg Clk to Q" "Latch En to Q"}} {
            set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    if {$edge_name eq ""} { error "flat: [get_full_name $pin] has no clocked arc" }
    return $edge_name
}

proc arrived {time} { return [expr {[string is double -strict $time] && abs($time) < 1e6}] }

# A sink that the clock never reaches, with its active edge blocked, is listed apart as unclocked.
proc sink_rows {clock} {
    set rows {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set level top
        regexp {^(u_tile_(?:sw|nw|ne|se))/} $name -> level
        set kind [expr {[get_property [[$pin instance] liberty_cell] is_memory] ? "macro" : "register"}]
        set edge [active_edge $pin]
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {[arrived $late] && [arrived $early]} {
            lappend rows [list $level $kind [ps $late] [ps $early] $name]
        } else {
            lappend ::unclocked_rows [list $clock $level $kind $name]
        }
    }
    return $rows
}

progress "measuring the clock sinks"
set unclocked_rows {}
set clk_rows [sink_rows clk]
set hclk_rows [sink_rows hclk]
if {[llength $unclocked_rows]} {
    progress "[llength $unclocked_rows] clock pins get no clock edge, such as [lindex $unclocked_rows 0 3]"
}
set hclk_pins {}
foreach row $hclk_rows { dict set hclk_pins [lindex $row 4] 1 }
foreach row $clk_rows {
    if {[dict exists $hclk_pins [lindex $row 4]]} { error "flat: [lindex $row 4] is clocked by both clk and hclk" }
}

# Each tap is measured at the earliest of the tile's own loads on its clk net, which adds only the short wire
# from the pin to that load. Hierarchical pins carry no arrival of their own.
set tap_rows {}
foreach tile $tiles {
    set net [get_nets -quiet u_tile_$tile/clk]
    if {$net eq ""} { error "flat: u_tile_$tile has no clk net" }
    set best {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![$pin is_leaf] || ![$pin is_load]} continue
        set late [get_property $pin arrival_max_rise]
        if {![llength $best] || $late < [lindex $best 0]} {
            set best [list $late [get_property $pin arrival_min_rise] [get_full_name $pin]]
        }
    }
    if {![llength $best]} { error "flat: u_tile_$tile/clk drives no cell inside the tile" }
    lassign $best late early name
    if {![arrived $late] || ![arrived $early]} { error "flat: clk does not reach $name" }
    lappend tap_rows [list u_tile_$tile/clk [ps $late] [ps $early] $name]
}

# write the figures
set temporary $figures.partial
file mkdir [file dirname $figures]
set out [open $temporary w]
puts $out "# jfp_top flat timing figures, $corner corner, $mode mode"
puts $out "\[run\]"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "clk_period_ps [ps [get_property [get_clocks clk] period]]"
puts $out "hclk_period_ps [ps [get_property [get_clocks hclk] period]]"
puts $out "top_netlist $top_netlist"
puts $out "top_spef $top_spef"
puts $out "tile_netlist $tile_netlist"
puts $out "tile_spef $tile_spef"
puts $out "sdc $sdc"
puts $out "cell_views [llength $cell_views]"
puts $out "black_boxes [llength $black_boxes]"
puts $out "unannotated_nets [llength $unannotated]"
puts $out "unclocked_sinks [llength $unclocked_rows]"
puts $out "seconds [expr {[clock seconds] - $started}]"

puts $out "\[slack\]"
puts $out "# group setup_ps hold_ps"
foreach group $groups {
    set values {}
    foreach check {setup hold} {
        set path [dict get $worst $group $check]
        if {[llength $path]} { lappend values [lindex $path 0] } else { lappend values none }
    }
    puts $out "$group [join $values]"
}

puts $out "\[paths\]"
puts $out "# group check slack_ps startpoint endpoint"
foreach group $groups {
    foreach check {setup hold} {
        set path [dict get $worst $group $check]
        if {[llength $path]} { puts $out "$group $check [join $path]" }
    }
}

puts $out "\[taps\]"
puts $out "# pin late_ps early_ps measured_at"
foreach row $tap_rows { puts $out [join $row] }

foreach {section rows} [list clk_sinks $clk_rows hclk_sinks $hclk_rows] {
    puts $out "\[$section\]"
    puts $out "# level kind late_ps early_ps pin"
    foreach row $rows { puts $out [join $row] }
}
puts $out "\[unclocked_sinks\]"
puts $out "# clock level kind pin"
foreach row $unclocked_rows { puts $out [join $row] }
puts $out "\[end\]"
close $out
file rename -force $temporary $figures
progress "[llength $clk_rows] clk sinks, [llength $hclk_rows] hclk sinks, figures in $figures"
