# Jackfruit-FP hand-off abstract readback

source [file join [file dirname [info script]] session.tcl]

# read the abstract and the timing model
say "reading $::env(HANDOFF_LEF) and $::env(HANDOFF_LIB)"
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "$::env(HANDOFF_LEF) has no macro $level" }
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} { error "$::env(HANDOFF_LIB) has no cell $level" }

# signal pins of the abstract, the model and the netlist, bit by bit
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName] } else { lappend lef_pins [$mterm getName] }
}
set lef_pins [lsort $lef_pins]

# The model writes the supply pins as plain inputs.

set lib_pins {}
set ports [[lindex $cell 0] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port name] in $supplies} continue
    if {![$port is_bus]} { lappend lib_pins [$port name]; continue }
    set members [$port member_iterator]
    while {[$members has_next]} { lappend lib_pins [[$members next] name] }
    $members finish
}
$ports finish
set lib_pins [lsort $lib_pins]

# The netlist's port declarations end at its first instance.
set netlist_pins {}
set netlist [open $::env(HANDOFF_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s} $line]} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} { lappend netlist_pins $name; continue }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend netlist_pins "$name\[$bit\]" }
    } elseif {[regexp {^\s*(wire|assign)\s|^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(} $line]} {
        break
    }
}
close $netlist
set netlist_pins [lsort $netlist_pins]
if {![llength $netlist_pins]} { error "found no port declarations in $::env(HANDOFF_NETLIST)" }

foreach {name pins} [list LEF $lef_pins Liberty $lib_pins] {
    if {$pins ne $netlist_pins} {
        set missing [lmap pin $netlist_pins { if {$pin in $pins} continue; set pin }]
        set extra [lmap pin $pins { if {$pin in $netlist_pins} continue; set pin }]
        error "the $name view's pins differ from the netlist's ports: missing [lrange $missing 0 4] ([llength $missing]), extra [lrange $extra 0 4] ([llength $extra])"
    }
}
say "abstract and model load, and their [llength $netlist_pins] signal pins match the netlist's ports"
