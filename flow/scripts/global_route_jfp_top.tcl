# Top global routing

# The stock stage ends in incremental routes that stop at any overflow, which the spine keeps after its rounds of
# rerouting. This stage routes once with the overflow allowed, repairs timing on the global route's parasitics where
# JFP_GRT_REPAIR is set, and writes the guides for the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(JFP_ROOT)/flow/scripts/repair_steps.tcl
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

# report the routed estimate
proc jfp_grt_report {stage} {
    puts "global route: $stage"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
jfp_grt_report "routed estimate"

# repair on the global route's parasitics
# Each repair after detailed routing lost an untouched scan flop's pin access in the router's third iteration
# (DRT-1231), and its rerouting of every changed net took up to three hours. The same repair on the same parasitics
# (JFP_ECO_PARASITICS = global_route) read setup -38.2 ps at sign-off, against -104.4 ps before it, so it runs here,
# ahead of the detailed router, which then routes the repaired nets with all others. The lent clock nets stay on the
# signal layers until the incremental route has routed the nets that the placer moved. The ports that JFP_ECO_CASE
# names are held only while the repair runs.
if {$::env(JFP_GRT_REPAIR)} {
    set case_ports {}
    foreach {port value} $::env(JFP_ECO_CASE) {
        set_case_analysis $value [get_ports $port]
        lappend case_ports $port
    }
    jfp_grt_report "before repair"
    # The congestion setting is taken again at every call, and the repair's own reroutes of the nets it changes
    # stopped with GRT-0232 when the incremental route started without it.
    global_route -start_incremental {*}$::env(JFP_ECO_GRT_ARGS)
    jfp_repair_timing grt_hold
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt \
        {*}$::env(JFP_ECO_GRT_ARGS)
    foreach port $case_ports { unset_case_analysis [get_ports $port] }
    estimate_parasitics -global_routing
    jfp_grt_report "after repair"
}
foreach net $lent_type { $net setSigType CLOCK }
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
