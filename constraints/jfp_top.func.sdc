# Jackfruit-FP top, functional mode

set core_period 937.5
set bus_period 2000
set scan_fraction 0.5
# The implementation flow sets jfp_test_free, so that scan_en and test_mode stay free there and shift paths get
# hold repair. Sign-off holds them at 0.
if {![info exists ::jfp_test_free]} { set test_value 0 }

source [file join [file dirname [file normalize [info script]]] jfp_top.sdc]
