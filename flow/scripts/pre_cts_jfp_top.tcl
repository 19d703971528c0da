# Top clock tree preparation

source [file join [file dirname [info script]] pre_cts.tcl]
source [file join [file dirname [info script]] htree_jfp_top.tcl]
