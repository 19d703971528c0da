# Threshold-voltage repair of a routed level: the swaps applied by odb alone

# The list that vt_find.tcl wrote is applied to the routed database in a session that loads nothing else, so that
# no router or resizer sees the swaps. Each twin must have the master's outline and pins. The session writes the
# database's DEF before and after the swaps, which vt_check.py compares: only the swapped masters may differ.
# usage: openroad -no_init -exit vt_apply.tcl, with JFP_VT_IN, JFP_VT_LIST, JFP_VT_OUT and JFP_VT_DEF set
foreach name {JFP_VT_IN JFP_VT_LIST JFP_VT_OUT JFP_VT_DEF} {
    if {![info exists ::env($name)]} { error "vt_apply: $name is not set" }
}
read_db $::env(JFP_VT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
write_def $::env(JFP_VT_DEF).before

proc jfp_vt_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
    }
    return [lsort $pins]
}

set count 0
set file [open $::env(JFP_VT_LIST)]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "vt_apply: cannot read the line '$line'" }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "vt_apply: no cell $name" }
    set master [$inst getMaster]
    if {[$master getName] ne $old} { error "vt_apply: $name is a [$master getName], not a $old" }
    set twin [$db findMaster $new]
    if {$twin eq "NULL"} { error "vt_apply: no master $new" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "vt_apply: $new has another outline than $old"
    }
    if {[jfp_vt_pins $twin] ne [jfp_vt_pins $master]} { error "vt_apply: $new has other pins than $old" }
    if {![$inst swapMaster $twin]} { error "vt_apply: $name did not take $new" }
    incr count
}
close $file
write_def $::env(JFP_VT_DEF).after
write_db $::env(JFP_VT_OUT)
puts "vt_apply: $count cells swapped"
