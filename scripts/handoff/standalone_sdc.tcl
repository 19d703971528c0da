# Jackfruit-FP standalone constraints check

# The file is read in an interpreter that knows SDC commands, object queries and Tcl's list, which write_sdc uses
# to group objects, and nothing else, so that a variable, a procedure, an expression or a source line stops it.
set sdc [lindex $argv 0]
set commands {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_input_delay
    set_output_delay set_driving_cell set_drive set_input_transition set_load set_fanout_load set_timing_derate
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_false_path set_max_delay set_min_delay
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_min_pulse_width set_operating_conditions set_wire_load_model set_wire_load_mode group_path
    set_ideal_network set_max_time_borrow
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers}

proc count {command args} { dict incr ::counts $command }
proc object {query args} { return $query:[lindex $args end] }

# build the reader
set counts {}
set reader [interp create -safe]
foreach command [$reader eval {info commands}] { if {$command ne "list"} { $reader hide $command } }
foreach command $commands { $reader alias $command count $command }
foreach query $queries { $reader alias $query object $query }

# read the file
if {![file readable $sdc]} {
    puts "handoff: $sdc is missing"
    exit 1
}
if {[catch { $reader invokehidden source $sdc } message]} {
    set line ?
    regexp {line (\d+)\)} $::errorInfo -> line
    puts "handoff: $sdc line $line does not stand alone: $message"
    exit 1
}
if {![dict exists $counts create_clock]} {
    puts "handoff: $sdc creates no clock"
    exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "handoff: [file tail $sdc] stands alone: $total SDC commands ([join [lmap {command number} [lsort -stride 2 -index 0 $counts] { list $command $number }] {, }])"
