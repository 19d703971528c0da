# Jackfruit-FP top, scan shift mode

set core_period 10000
set bus_period 10000
set scan_fraction 0.4
set test_value 1

source [file join [file dirname [file normalize [info script]]] jfp_top.sdc]
