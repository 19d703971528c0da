# Jackfruit-FP tile port slack, tile alone

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

set sdc $root/constraints/jfp_tile.$mode.sdc
set ports_file [setting OUT $root/build/flat/$corner/$mode/tile_ports.txt]

# read the views and the tile
foreach file [list $tile_netlist $tile_spef $sdc] {
    if {![file readable $file]} { error "flat: $file is missing" }
}
read_views $corner [setting LIBERTY] {fakeram7_256x32}
progress "tile alone: reading $tile_netlist"
read_verilog $tile_netlist
link_design jfp_tile
progress "tile alone: reading $tile_spef"
read_spef $tile_spef
check_annotation 0

# read the constraints
read_constraints $sdc

# time the port groups
check_grouping tile $tile_port_groups $tile_ungrouped [get_ports *]
set budgets [port_budgets [file rootname $ports_file].sdc]
foreach {group direction patterns} $tile_port_groups {
    set members [group_members $patterns $direction]
    add_port_row budgets [list tile $group $direction {*}[group_budget $budgets $members]]
    foreach row [port_pin_slacks $members $direction] { add_port_row pins [list tile $group $direction - {*}$row] }
    time_port_group tile $group $direction $members
}
write_port_file $ports_file "jfp_tile slack per port group alone, $corner corner, $mode mode" [list level tile \
    corner $corner mode $mode tile_netlist $tile_netlist tile_spef $tile_spef sdc $sdc]
