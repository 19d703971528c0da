# Floorplan of either level

source $::env(JFP_ROOT)/flow/scripts/scan_swap.tcl
source $::env(JFP_ROOT)/flow/scripts/outline_$::env(DESIGN_NAME).tcl
source $::env(JFP_ROOT)/flow/scripts/pins_$::env(DESIGN_NAME).tcl
