# Top drop with spread tile loads

fconfigure stdout -buffering line

# settings and files
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "ir_spread: setting $name is missing" }
    return $::env($name)
}
proc readable {path} {
    if {![file readable $path]} { error "ir_spread: $path is missing" }
    return $path
}
proc say {message} { puts "ir_spread: $message" }

set parts [setting IR_SPREAD_PARTS]
set tile_mw [setting IR_SPREAD_TILE_MW]
set volts [setting IR_SPREAD_VOLTS]
set out [setting IR_SPREAD_OUT]
set tile_name [setting IR_SPREAD_TILE]
set activity [setting IR_SPREAD_ACTIVITY]
set power_only [setting IR_SPREAD_POWER_ONLY]
if {$activity ni {workload default}} { error "ir_spread: IR_SPREAD_ACTIVITY is '$activity', not workload or default" }
if {![string is integer -strict $parts] || $parts < 1} { error "ir_spread: IR_SPREAD_PARTS is '$parts', not a whole number from 1" }
if {![string is double -strict $tile_mw] || $tile_mw <= 0} { error "ir_spread: the tile power '$tile_mw' is not a positive number" }
file mkdir $out

# read the cell views and the layout
# The solver adds the timer's power of an instance to the power set for it. With the workload's table no cell view
# is read, so that every instance draws its row alone. The first view's header alone then gives the units.
if {$activity eq "default"} {
    foreach lib [setting IR_SPREAD_LIBERTY] { read_liberty [readable $lib] }
} else {
    read_liberty [readable [setting IR_SPREAD_UNITS]]
}
say "reading [setting IR_SPREAD_ODB]"
read_db [readable [setting IR_SPREAD_ODB]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# read the other macros' views from the kit
set kit_views $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ne $tile_name} { dict lappend macros $master [$inst getName] }
}
dict for {master names} $macros {
    if {$activity eq "default"} {
        say "macro $master, [llength $names] instances, view $kit_views/$master.lib"
        read_liberty [readable $kit_views/$master.lib]
    } else {
        say "macro $master, [llength $names] instances"
    }
}

# read the constraints and estimate the wires
# The kit's layer figures are read in both modes, because they also set the grid's resistances.
source [readable $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
if {$activity eq "default"} {
    foreach sdc [setting IR_SPREAD_SDC] { read_sdc [readable $sdc] }
    estimate_parasitics -placement
}

# set the kit's resistances
# The platform gives M8 and M9 none, which stops the solver (PSM-0021). They take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set ohms [[$tech findLayer $name] getResistance]
    if {$ohms <= 0} { error "ir_spread: layer $name has no resistance" }
    lappend held "$name $ohms"
}
say "ohms a square or a cut: [join $held {, }]"

# Tell whether a master has a pin other than its supplies.
proc signal_pins {master} {
    set name [$master getName]
    if {![info exists ::signal($name)]} {
        set ::signal($name) [llength [lsearch -all -not -inline -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]]
    }
    return $::signal($name)
}

# read the power of every instance
# The table names instances without the layout's escapes, as the timer does. At the default activity the timer's
# figures are written in the sign-off table's columns, for comparison and for the self-test.
set table {}
if {$activity eq "workload"} {
    set stream [open [readable [setting IR_SPREAD_POWER_TABLE]]]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name cell watts
        dict set table $name [list $cell $watts]
    }
    close $stream
    say "power table: [dict size $table] rows"
} else {
    set written [open $out/default_power.tsv w]
    puts $written [join {instance cell internal_w switching_w leakage_w total_w} \t]
    foreach leaf [sta::network_leaf_instances] {
        set inst [sta::sta_to_db_inst $leaf]
        set name [sta::get_full_name $leaf]
        set cell [[$inst getMaster] getName]
        set figures [expr {[signal_pins [$inst getMaster]] ? [sta::instance_power $leaf [sta::cmd_scene]] : {0.0 0.0 0.0 0.0}}]
        puts $written [join [list $name $cell {*}$figures] \t]
        dict set table $name [list $cell [lindex $figures 3]]
    }
    close $written
    say "default activity: [dict size $table] instances, written to $out/default_power.tsv"
}

# give every instance its power
# A cell without a signal pin draws nothing, as in sign-off. The other macros take power.macro_mw on top of their
# row, and each tile keeps its row for its stand-ins. At the default activity the solver finds the rows itself, so
# only power.macro_mw is set. It finds them after the tiles are replaced, so the cells that the tiles drive draw less
# than their rows there (2.6 mW less in all on the routed top).
set extra [expr {[info exists ::env(IR_SPREAD_MACRO_MW)] ? $::env(IR_SPREAD_MACRO_MW) : ""}]
dict for {master mw} $extra {
    if {![dict exists $macros $master]} { error "ir_spread: power.macro_mw names $master, which the layout does not hold" }
}
array set sum {cells 0.0 macros 0.0 physical 0.0}
array set count {cells 0 macros 0 physical 0}
set tile_rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    set row [expr {[dict exists $table $name] ? [dict get $table $name] : ""}]
    dict unset table $name
    if {![signal_pins $master]} {
        if {$row ne ""} { set sum(physical) [expr {$sum(physical) + [lindex $row 1]}] }
        incr count(physical)
        continue
    }
    if {$row eq ""} { error "ir_spread: $name ($cell) has a signal pin and no row in the power table" }
    lassign $row listed watts
    if {$listed ne $cell} { error "ir_spread: the power table gives $name as $listed, the layout as $cell" }
    if {$cell eq $tile_name} {
        dict set tile_rows [$inst getName] $watts
        continue
    }
    set kind [expr {[$master isBlock] ? "macros" : "cells"}]
    set added [expr {[dict exists $extra $cell] ? [dict get $extra $cell] * 1e-3 : 0.0}]
    set watts [expr {$watts + $added}]
    if {$activity eq "workload"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    } elseif {$added > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $added
    }
    set sum($kind) [expr {$sum($kind) + $watts}]
    incr count($kind)
}
if {[dict size $table]} {
    error "ir_spread: the power table's row of [lindex [dict keys $table] 0] names no instance of the layout ([dict size $table] such rows)"
}
dict for {master mw} $extra { say "macro $master: its row and $mw mW more, each" }
say "[format %.4f [expr {$sum(cells) * 1e3}]] mW in $count(cells) cells, [format %.4f [expr {$sum(macros) * 1e3}]] mW in\
    $count(macros) macros, [dict size $tile_rows] tiles, $count(physical) cells without a signal pin at 0 (their rows\
    [format %.4f [expr {$sum(physical) * 1e3}]] mW)"

# total the loads
# Each tile draws its own run's power and its row, which holds only what the timer gives its abstract.
set tiles_w 0.0
dict for {name watts} $tile_rows { set tiles_w [expr {$tiles_w + $watts + $tile_mw * 1e-3}] }
set totals [open $out/power.txt w]
foreach kind {cells macros physical} { puts $totals "$kind $count($kind) $sum($kind)" }
puts $totals "tiles [dict size $tile_rows] $tiles_w"
close $totals
if {$power_only} {
    say "done"
    exit
}

# read the tile's supply pins from its abstract
# Only the VDD and VSS pins are read. They must match the tile master in the layout, or the abstract is not the
# one that the top was built with.
set tile [[ord::get_db] findMaster $tile_name]
if {$tile eq "NULL"} { error "ir_spread: the layout has no master $tile_name" }
set macro ""
set pin ""
foreach line [split [read [open [readable [setting IR_SPREAD_TILE_LEF]]]] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
        SIZE { if {$macro eq $tile_name} { set size [list [lindex $words 1] [lindex $words 3]] } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$macro eq $tile_name && $pin in {VDD VSS}} {
                lappend shapes($pin) [list $layer {*}[lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]]
            }
        }
    }
}
if {![info exists size]} { error "ir_spread: [setting IR_SPREAD_TILE_LEF] has no MACRO $tile_name with a SIZE" }
lassign $size lef_width lef_height
if {round($lef_width * $dbu) != [$tile getWidth] || round($lef_height * $dbu) != [$tile getHeight]} {
    error "ir_spread: the abstract's $tile_name is $lef_width x $lef_height um, the layout's is [um [$tile getWidth]] x [um [$tile getHeight]]"
}
foreach rail {VDD VSS} {
    if {![info exists shapes($rail)]} { error "ir_spread: the abstract's $tile_name has no $rail pin shape" }
    set held {}
    foreach pin [[$tile findMTerm $rail] getMPins] {
        foreach box [$pin getGeometry] {
            lappend held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $shapes($rail)] ne [lsort $held]} {
        error "ir_spread: the abstract's $rail shapes differ from those of the layout's $tile_name"
    }
    say "tile $rail: [llength $shapes($rail)] shapes on [lsort -unique [lmap shape $shapes($rail) { lindex $shape 0 }]]"
}

# Place a box of the master into the die, for the four orientations that a tile may have.
proc placed {box inst} {
    lassign $box layer x0 y0 x1 y1
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    switch [$inst getOrient] {
        R0 { return [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { return [list $layer [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { return [list $layer [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { return [list $layer [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "ir_spread: [$inst getName] is placed [$inst getOrient], which this check does not turn" }
    }
}

# cut each tile into stand-ins
# Every stand-in covers one part of the tile's outline and carries the supply shapes inside it, cut at its edges.
set lef [open $out/standins.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set standins {}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_name} continue
    set name [$inst getName]
    lappend tiles $name
    set bounds [$inst getBBox]
    set left [$bounds xMin]
    set bottom [$bounds yMin]
    set width [expr {[$bounds xMax] - $left}]
    set height [expr {[$bounds yMax] - $bottom}]
    foreach rail {VDD VSS} { set die($rail) [lmap shape $shapes($rail) { placed $shape $inst }] }
    for {set column 0} {$column < $parts} {incr column} {
        set x0 [expr {$left + $column * $width / $parts}]
        set x1 [expr {$left + ($column + 1) * $width / $parts}]
        for {set row 0} {$row < $parts} {incr row} {
            set y0 [expr {$bottom + $row * $height / $parts}]
            set y1 [expr {$bottom + ($row + 1) * $height / $parts}]
            set part ${name}_part_${column}_$row
            puts $lef "MACRO $part\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [um [expr {$x1 - $x0}]] BY [um [expr {$y1 - $y0}]] ;"
            foreach rail {VDD VSS} use {POWER GROUND} {
                set pieces {}
                foreach shape $die($rail) {
                    lassign $shape layer a b c d
                    set a [expr {max($a, $x0)}]
                    set b [expr {max($b, $y0)}]
                    set c [expr {min($c, $x1)}]
                    set d [expr {min($d, $y1)}]
                    if {$a < $c && $b < $d} { lappend pieces [list $layer [expr {$a - $x0}] [expr {$b - $y0}] [expr {$c - $x0}] [expr {$d - $y0}]] }
                }
                if {![llength $pieces]} {
                    error "ir_spread: $part has no $rail shape; with $parts parts a side, some part of $name holds no supply strap"
                }
                puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
                foreach piece $pieces {
                    lassign $piece layer a b c d
                    puts $lef "      LAYER $layer ;\n        RECT [um $a] [um $b] [um $c] [um $d] ;"
                }
                puts $lef "    END\n  END $rail"
            }
            puts $lef "END $part\n"
            lappend standins [list $part $x0 $y0 [$inst getName]]
        }
    }
    odb::dbInst_destroy $inst
}
puts $lef "END LIBRARY"
close $lef
if {![llength $tiles]} { error "ir_spread: the layout has no instance of $tile_name" }
say "[llength $tiles] tiles ([join $tiles {, }]) replaced by $parts x $parts stand-ins each, in $out/standins.lef"

# place the stand-ins and give each its share
read_lef -library $out/standins.lef
foreach standin $standins {
    lassign $standin part x y tile
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $part] $part]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach rail {VDD VSS} { [$inst findITerm $rail] connect [$block findNet $rail] }
    set_pdnsim_inst_power -inst $part -power [expr {([dict get $tile_rows $tile] + $tile_mw * 1e-3) / ($parts * $parts)}]
}
dict for {tile watts} $tile_rows {
    say "each stand-in of $tile draws [format %.4f [expr {($watts + $tile_mw * 1e-3) * 1e3 / ($parts * $parts)}]] mW,\
        of its $tile_mw mW and [format %.4f [expr {$watts * 1e3}]] mW of its row"
}

# list the loads that are judged
# As in sign-off, only cells with a signal pin, macros and the stand-ins count. Taps and fill are left out.
set loads [open $out/loads.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([signal_pins $master] && [string match CORE* [$master getType]])} { puts $loads [$inst getName] }
}
close $loads

# feed each net at its block pins on their highest layer
# The solver feeds a net over all of its pins, so the pins become plain wires, and the top layer's shapes become
# the net's one pin.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $out/sources.txt w]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} { error "ir_spread: $rail has no block pin to feed it" }
    set boxes {}
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] } }
    set top [lindex [lsort -integer -decreasing [lmap box $boxes { [$box getTechLayer] getRoutingLevel }]] 0]
    set wire [odb::dbSWire_create $net ROUTED]
    set feeds {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[$layer getRoutingLevel] == $top} { lappend feeds [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach feed $feeds { odb::dbBox_create $pin {*}$feed }
    $pin setPlacementStatus FIRM
    set layer_name [[lindex $feeds 0 0] getName]
    puts $summary "$rail [llength $feeds] $layer_name"
    say "$rail fed over its [llength $feeds] block pin shapes on $layer_name"
}
close $summary

# solve each rail
foreach rail {VDD VSS} {
    say "solving $rail"
    analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv
}
say "done"
