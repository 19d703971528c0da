# Jackfruit-FP hand-off timing readback

source [file join [file dirname [info script]] session.tcl]

# read the corner's views and link the netlist
say "reading [llength $::env(HANDOFF_LIBERTY)] cell and macro views"
foreach view $::env(HANDOFF_LIBERTY) { read_liberty $view }
say "linking $::env(HANDOFF_NETLIST)"
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Every leaf instance must have a Liberty cell.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $instance] }
}
if {[llength $black_boxes]} { error "[llength $black_boxes] instances have no Liberty cell, such as [lrange $black_boxes 0 4]" }

# read the constraints
# A name that the netlist lacks, or units that differ from the library's, only warn, so any message fails here.
say "reading $::env(HANDOFF_SDC)"
sta::redirect_string_begin
set failed [catch { read_sdc $::env(HANDOFF_SDC) } message]
set messages [string trim [sta::redirect_string_end]]
if {$failed} { error $message }
if {$messages ne ""} { error "reading $::env(HANDOFF_SDC) gave:\n$messages" }

# read the extraction
# The constraints come first, since a load set after the parasitics is timed wrongly until they are read again.
say "reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "cannot read report_parasitic_annotation" }

# time it as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]
set hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]
say "worst setup slack $setup ns, worst hold slack $hold ns, $unannotated drivers without parasitics"
report_checks -path_delay min_max -format full_clock_expanded -digits 4 > $::env(HANDOFF_FIGURES).rpt

# write the figures
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "level $level\nmode $mode\ncorner $corner\nsetup_ns $setup\nhold_ns $hold\nunannotated $unannotated\nend"
close $figures
