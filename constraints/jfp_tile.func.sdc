# Jackfruit-FP tile, functional mode

set core_period 937.5
# The top's scan ports take 40% of the period outside in both modes (jfp_top.func.sdc).
set scan_fraction 0.4
# The implementation flow sets jfp_test_free, so that scan_en and test_mode stay free there and shift paths get
# hold repair. Sign-off holds them at 0.
if {![info exists ::jfp_test_free]} { set test_value 0 }

source [file join [file dirname [file normalize [info script]]] jfp_tile.sdc]
