# Top global routing

# The stock stage ends in incremental routes that stop at any overflow, which the spine keeps after its rounds of
# rerouting. This stage routes once with the overflow allowed and writes the guides for the detailed router. The
# top's timing is repaired after the tree, so nothing is repaired here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access

# keep the H-tree on M6 and M7
# The router applies its clock layers to every net of the clock type, and the top's own tree and hclk's tree would
# then run their leaves on M6 and M7 too. While the router runs, only the H-tree's nets (the clk port's net and the
# htree_* nets) keep the clock type; the others get it back right after.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(JFP_HTREE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set lent_type {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getName] eq "clk" || [string match htree_* [$net getName]]} continue
    $net setSigType SIGNAL
    lappend lent_type $net
}
puts "top routing: [llength $lent_type] clock nets route on the signal layers while the H-tree takes\
    $::env(JFP_HTREE_MIN_LAYER) to $::env(MAX_ROUTING_LAYER)"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net $lent_type { $net setSigType CLOCK }

# report the routed estimate
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
