# Jackfruit-FP top, functional mode

set core_period 937.5
set bus_period 2000
# Reason for 40% and not half the period: the scan ports carry nothing in functional mode, and the flat timing of
# the clean build's layouts (runs/port-budgets.rst) missed by 18.4 ps at SS from SE's last scan flop to
# scan_out[7], across the die, with half the period outside. The shift mode's 40% leaves that route 94 ps more.
set scan_fraction 0.4
# The implementation flow sets jfp_test_free, so that scan_en and test_mode stay free there and shift paths get
# hold repair. Sign-off holds them at 0.
if {![info exists ::jfp_test_free]} { set test_value 0 }

source [file join [file dirname [file normalize [info script]]] jfp_top.sdc]
