# Database of the top's synthesized netlist with the flow's scan swap, for the crossing check before layout
#
# The crossing check searches the final netlist in func mode with scan_en at 0, and leaves out the shift mode once
# the flops are scan flops. The stages after the scan swap add buffers, the clock tree, hold cells and the scan
# stitch, none of which adds or removes a register or a path between two, so the crossings of this database are
# those of the final netlist. Environment: JFP_NETLIST, JFP_TILE_LEF, JFP_MACROS and JFP_SCAN_EXCLUDE (as the top's
# flow sets them) and JFP_DB (written).

proc env_var_or_empty {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return ""
}

foreach name {JFP_NETLIST JFP_TILE_LEF JFP_MACROS JFP_DB FLOW_HOME} {
    if {![info exists ::env($name)]} { error "crossings database: $name is not set" }
}
if {[env_var_or_empty JFP_SCAN_EXCLUDE] eq ""} { error "crossings database: JFP_SCAN_EXCLUDE is empty" }

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $::env(JFP_MACROS) { read_lef $lef_dir/$macro.lef }
read_lef $::env(JFP_TILE_LEF)
read_verilog $::env(JFP_NETLIST)
link_design jfp_top

set ::env(DESIGN_NAME) jfp_top
source [file join [file dirname [file normalize [info script]]] ../../flow/scripts/scan_swap.tcl]
write_db $::env(JFP_DB)
