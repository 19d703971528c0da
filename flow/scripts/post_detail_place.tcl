# Checks after detailed placement

set ::check_legalized 1
source $::env(JFP_CHECK_FLOORPLAN)
