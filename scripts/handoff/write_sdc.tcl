# Jackfruit-FP standalone constraints

source [file join [file dirname [info script]] session.tcl]

# read the corner's views and the final layout with sign-off's extraction
say "reading [llength $::env(HANDOFF_LIBERTY)] cell and macro views"
foreach view $::env(HANDOFF_LIBERTY) { read_liberty $view }
say "reading $::env(HANDOFF_DB) and $::env(HANDOFF_SPEF)"
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# expand the mode's constraints on the built tree
# The port budgets count from the register nearest the mean clock arrival, found at this corner alone as sign-off
# finds it, so each corner gets its own file.
say "reading $::env(HANDOFF_CONSTRAINTS)"
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

# write them under a title and the library's units
set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 6 $written
set input [open $written]
set body [read $input]
close $input
set output [open $::env(HANDOFF_OUT) w]
puts $output "# $level, $mode mode, $corner corner"
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $body
close $output
file delete $written
say "wrote $::env(HANDOFF_OUT)"
