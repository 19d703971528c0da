# Floorplan and scan check

# Inside a flow session the loaded block is checked. Standalone, JFP_CHECK_DB names the database, and the flow
# settings come from the environment that the flow's make exports (target check-floorplan-LEVEL).

# The flow sources this file inside a procedure, so shared state lives in the global namespace.
set ::check_failures {}
proc fail {message} {
    lappend ::check_failures $message
    puts "check_floorplan: FAIL $message"
}
proc pass {message} { puts "check_floorplan: ok   $message" }
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_floorplan: setting $name is missing, so the check cannot run" }
    return $::env($name)
}
proc corners {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc overlaps {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

# load the design
if {[[ord::get_db] getChip] eq "NULL"} {
    set database [setting JFP_CHECK_DB]
    if {![file readable $database]} { error "check_floorplan: $database is missing" }
    source [file join [setting SCRIPTS_DIR] util.tcl]
    source [file join [setting SCRIPTS_DIR] read_liberty.tcl]
    read_db $database
}
set block [ord::get_db_block]
set level [setting DESIGN_NAME]
if {[$block getName] ne $level} { error "check_floorplan: the database holds [$block getName], the settings are for $level" }
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check_floorplan: %s, die %.3f x %.3f um" $level [um [$die dx]] [um [$die dy]]]

# routing layers
set top_layer [expr {$level eq "jfp_tile" ? "M5" : "M7"}]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} { fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer" } else { pass "routing up to $top_layer" }
if {[setting MIN_ROUTING_LAYER] ne "M2"} { fail "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], not M2" }
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]

# cells held back
foreach cell {DFFHQx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {
    set barred 0
    foreach pattern [setting DONT_USE_CELLS] { if {[string match $pattern $cell]} { set barred 1 } }
    if {!$barred} { fail "DONT_USE_CELLS does not bar $cell" } else { pass "$cell barred" }
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# pins
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set pin [lindex [$term getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} { fail "port [$term getName] has no placed pin"; continue }
    set side none
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} { fail "port [$term getName] is on [$layer getName]" }
    dict set pins [$term getName] [list $side [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scan flops
# SE must reach scan_en through buffers and inverters only, with an even number of inversions.
proc enable_source {net} {
    if {[info exists ::check_enable_source($net)]} { return $::check_enable_source($net) }
    set start $net
    set source none
    set inverted 0
    set hops 0
    while {$net ne "NULL" && $hops < 64} {
        if {[llength [$net getBTerms]]} {
            foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { set source [$term getName] } }
            break
        }
        set driver "NULL"
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName] -> kind]} break
        if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
        set net "NULL"
        foreach term [[$driver getInst] getITerms] { if {[$term isInputSignal]} { set net [$term getNet] } }
        incr hops
    }
    set result [expr {$inverted ? "inverted $source" : $source}]
    set ::check_enable_source($start) $result
    return $result
}
set excluded [expr {[info exists ::env(JFP_SCAN_EXCLUDE)] ? $::env(JFP_SCAN_EXCLUDE) : ""}]
array unset ::check_enable_source
set scan_flops {}
set plain 0
set unenabled 0
set open 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $cell]} continue
    set skip 0
    foreach pattern $excluded { if {[string match $pattern [$inst getName]]} { set skip 1 } }
    if {$skip} continue
    if {![string match SDF* $cell]} {
        if {$plain < 5} { fail "[$inst getName] is a plain $cell" }
        incr plain
        continue
    }
    if {[enable_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
        if {$unenabled < 5} { fail "[$inst getName]/SE does not come from scan_en" }
        incr unenabled
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        if {$open < 5} { fail "[$inst getName]/SI is open" }
        incr open
    }
    lappend scan_flops $inst
}
if {$plain} { fail "$plain flops have no scan twin" }
if {$unenabled} { fail "$unenabled scan flops take SE from elsewhere than scan_en" }
if {$open} { fail "$open scan flops have SI open" }
if {![llength $scan_flops]} { fail "no scan flop found" } else { pass "[llength $scan_flops] scan flops, SE from scan_en" }

# chains
# A chain runs from scan_in to the scan_out bit of its number through SI and QN, buffers, inverters and, at the
# top, each tile from its scan_in to its scan_out pin of that number. SDFH has QN alone, so every flop inverts,
# and the check reports whether a chain's output is true or inverted after its flops.
proc clock_port {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 32} {incr hops} {
        foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [$term getName] } }
        set driver "NULL"
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set net "NULL"
            foreach term [$inst getITerms] { if {[$term isInputSignal]} { set net [$term getNet] } }
        } else {
            return none
        }
    }
    return none
}

# Find the next links of a chain from a net, through buffers and inverters: SI pins, tile scan pins and scan ports.
proc chain_links {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getId]] || [dict size $seen] > 64} continue
        dict set seen [$net getId] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} { lappend found [list port [$term getName] $inverted] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            set pin [[$term getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list tile $term $inverted]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName] -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                    }
                }
            }
        }
    }
    return $found
}

if {[info exists ::env(JFP_SCAN_STITCH_TCL)] && $::env(JFP_SCAN_STITCH_TCL) ne ""} {
    set first_stages [setting JFP_SYNC_FIRST_STAGES]
    set expected [dict create]
    foreach entry [setting JFP_SCAN_CHAINS] {
        lassign [split $entry :] clock number
        dict set expected $number $clock
    }
    set tile_order [expr {[info exists ::env(JFP_SCAN_TILE_ORDER)] ? $::env(JFP_SCAN_TILE_ORDER) : ""}]
    set visited [dict create]
    set lengths [dict create]
    set number 0
    while {[set term [$block findBTerm "scan_in\[$number\]"]] ne "NULL"} {
        set before [llength $::check_failures]
        set net [$term getNet]
        set flops {}
        set tiles {}
        set inversions 0
        set ended 0
        set previous ""
        while {$net ne "NULL" && !$ended} {
            set links [chain_links $net]
            if {[llength $links] != 1} {
                fail "chain $number splits or stops after [expr {$previous eq "" ? "scan_in\[$number\]" : $previous}] ([llength $links] links)"
                break
            }
            lassign [lindex $links 0] kind object inverted
            incr inversions $inverted
            set net "NULL"
            switch $kind {
                port {
                    if {$object ne "scan_out\[$number\]"} { fail "chain $number ends on $object" } else { set ended 1 }
                }
                tile {
                    set inst [$object getInst]
                    set pin [[$object getMTerm] getName]
                    if {$pin ne "scan_in\[$number\]"} { fail "chain $number enters [$inst getName] at $pin"; break }
                    lappend tiles [$inst getName]
                    set previous "[$inst getName]/scan_out\[$number\]"
                    set net [[$inst findITerm "scan_out\[$number\]"] getNet]
                }
                flop {
                    set name [$object getName]
                    if {[dict exists $visited $name]} { fail "$name lies on chains [dict get $visited $name] and $number"; break }
                    dict set visited $name $number
                    foreach pattern $first_stages {
                        if {$previous ne "" && [string match $pattern $previous] && [file dirname $name] ne [file dirname $previous]} {
                            fail "first stage $previous is followed by $name, not by its second stage"
                        }
                    }
                    lappend flops [list $name [clock_port [[$object findITerm CLK] getNet]]]
                    incr inversions
                    set previous $name
                    set net [[$object findITerm QN] getNet]
                }
            }
        }
        if {!$ended} { fail "chain $number does not reach scan_out\[$number\]"; incr number; continue }

        # clocks and ends
        set clocks [lsort -unique [lmap flop $flops {lindex $flop 1}]]
        if {[dict exists $expected $number]} {
            if {$clocks ne [list [dict get $expected $number]]} { fail "chain $number holds flops of [join $clocks {, }], not [dict get $expected $number] alone" }
            if {[llength $tiles]} { fail "chain $number passes [join $tiles {, }]" }
            dict lappend lengths [dict get $expected $number] [llength $flops]
        } else {
            if {[llength $flops]} { fail "chain $number holds [llength $flops] flops of this level, but no chain of it is listed" }
            if {$tiles ne $tile_order} { fail "chain $number passes [join $tiles {, }], not [join $tile_order {, }]" }
        }
        foreach pattern $first_stages {
            if {$previous ne "" && [string match $pattern $previous]} { fail "chain $number ends on first stage $previous" }
        }
        if {[llength $::check_failures] == $before} {
            set sense [expr {$inversions % 2 ? "inverted" : "true"}]
            if {[llength $tiles]} {
                pass "chain $number passes [join $tiles {, }], $sense at this level"
            } else {
                pass "chain $number holds [llength $flops] flops on [join $clocks], $sense"
            }
        }
        incr number
    }
    if {!$number} { fail "no scan_in port" }
    dict for {number clock} $expected {
        if {[$block findBTerm "scan_in\[$number\]"] eq "NULL"} { fail "listed chain $number has no scan_in port" }
    }

    # balance and coverage
    dict for {clock counts} $lengths {
        set counts [lsort -integer $counts]
        if {[lindex $counts end] - [lindex $counts 0] > 2} { fail "chains on $clock hold [lindex $counts 0] to [lindex $counts end] flops" } else { pass "chains on $clock balanced ([lindex $counts 0] to [lindex $counts end] flops)" }
    }
    if {[dict size $visited] != [llength $scan_flops]} { fail "chains hold [dict size $visited] of [llength $scan_flops] scan flops" }
} else {
    puts "check_floorplan: chains are not stitched yet"
}

# macros by master
proc macros_of {block name} {
    set found {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $name} { lappend found $inst } }
    return $found
}

# keep-outs
# No row reaches into a macro's halo, and no cell's centre lies on a macro.
set halo_x [expr {round([setting JFP_MACRO_HALO] * $dbu) - 1}]
set halo_y $halo_x
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set kept [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $kept]} { fail "row [$row getName] reaches into the halo of [$inst getName]"; break }
    }
}
# Global placement may still leave a cell on a macro, so that part waits for detailed placement.
set legalized [expr {![info exists ::check_legalized] || $::check_legalized}]
set covered 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    foreach entry $macro_boxes {
        lassign $entry name left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            if {$covered < 10} { fail "[$inst getName] lies on $name" }
            incr covered
        }
    }
}
if {!$legalized} {
    puts "check_floorplan: cells on macros are checked after detailed placement"
} elseif {!$covered} {
    pass "no cell on a macro"
}

if {$level eq "jfp_tile"} {
    # tile utilization and shape
    set target [setting JFP_TILE_UTILIZATION]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
    if {$utilization < $target - 3 || $utilization > $target + 8} {
        fail [format "utilization %.1f%% is outside %s%% -3/+8" $utilization $target]
    } else {
        pass [format "utilization %.1f%% (target %s%%)" $utilization $target]
    }
    if {[$die dx] <= [$die dy]} { fail "the tile is not wider than tall" } else { pass "wider than tall" }

    # tile pin sides
    set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    set wrong 0
    dict for {name place} $pins {
        lassign $place side x y
        set wanted [expr {[string match row_* $name] ? "east" : "south"}]
        if {$side ne $wanted} {
            if {$wrong < 10} { fail "port $name is on the $side edge, not $wanted" }
            incr wrong
        }
    }
    if {!$wrong} { pass "[dict size $pins] pins on their sides" }
    if {![dict exists $pins clk] || abs([lindex [dict get $pins clk] 1] - $centre) > 0.5} {
        fail "clk is not at the centre of the spine edge"
    } else {
        pass "clk at the centre"
    }
    set apart 0
    dict for {name place} $pins {
        if {![regexp {^(spine|row)_in_(.*)$} $name -> side rest]} continue
        if {![dict exists $pins ${side}_out_$rest]} continue
        set other [dict get $pins ${side}_out_$rest]
        if {abs([lindex $place 1] - [lindex $other 1]) + abs([lindex $place 2] - [lindex $other 2]) > 0.5} { incr apart }
    }
    if {$apart} { fail "$apart link inputs stand apart from their outputs" } else { pass "link inputs beside their outputs" }

    # banks
    set banks [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [macros_of $block fakeram7_256x32]]
    set before [llength $::check_failures]
    if {[llength $banks] != 8} { fail "[llength $banks] banks, not 8" }
    set index 0
    foreach inst $banks {
        set wanted [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $wanted} { fail "[$inst getName] is [$inst getOrient], not $wanted" }
        if {[$core yMax] - [[$inst getBBox] yMax] > 2 * $dbu} { fail "[$inst getName] stands away from the north edge" }
        if {$index % 2} {
            set previous [lindex $banks [expr {$index - 1}]]
            set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            if {$channel < 5.0} { fail [format "the pin channel before %s is %.2f um" [$inst getName] $channel] }
        }
        incr index
    }
    if {[llength $::check_failures] == $before} { pass "banks in facing pairs along the north edge" }
} else {
    # tiles
    set tiles [dict create]
    foreach inst [macros_of $block jfp_tile] { dict set tiles [$inst getName] $inst }
    set corners {u_tile_nw {R0 west north} u_tile_ne {MY east north} u_tile_sw {MX west south} u_tile_se {R180 east south}}
    foreach {name place} $corners {
        lassign $place orient across up
        if {![dict exists $tiles $name]} { fail "tile $name is missing"; continue }
        set box [[dict get $tiles $name] getBBox]
        if {[[dict get $tiles $name] getOrient] ne $orient} { fail "$name is [[dict get $tiles $name] getOrient], not $orient" }
        set x_edge [expr {$across eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        set y_edge [expr {$up eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        if {!$x_edge || !$y_edge} { fail "$name is not in the $up-$across corner" }
    }
    if {[dict size $tiles] == 4} {
        set nw [[dict get $tiles u_tile_nw] getBBox]
        set ne [[dict get $tiles u_tile_ne] getBBox]
        set sw [[dict get $tiles u_tile_sw] getBBox]
        set se [[dict get $tiles u_tile_se] getBBox]
        set channel [um [expr {[$ne xMin] - [$nw xMax]}]]
        set south_channel [um [expr {[$se xMin] - [$sw xMax]}]]
        if {$channel > 12.0 || $south_channel > 12.0} { fail [format "channels of %.2f and %.2f um exceed 12 um" $channel $south_channel] } else { pass [format "channels %.2f um" $channel] }
        set spine_bottom [$sw yMax]
        set spine_top [$nw yMin]
        set utilization [expr {100.0 * ($cell_area + $macro_area - 4 * [um [$nw getDX]] * [um [$nw getDY]]) / ([um [$core dx]] * [um [expr {$spine_top - $spine_bottom}]])}]
        pass [format "spine utilization %.1f%%, spine %.3f um tall (fixed at RTL freeze: %s um)" $utilization \
            [um [expr {$spine_top - $spine_bottom}]] [setting JFP_SPINE_HEIGHT]]

        # south channel kept free
        set kept 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set middle [expr {([$sw xMax] + [$se xMin]) / 2}]
            if {![$blockage isSoft] && [$box xMin] >= [$sw xMax] && [$box xMax] <= [$se xMin] && [$box xMin] < $middle && [$box xMax] > $middle && [$box yMin] <= [$sw yMin] && [$box yMax] >= [$sw yMax]} { set kept 1 }
        }
        if {!$kept} { fail "the south channel has no placement blockage along its middle" } else { pass "south channel blocked along its middle" }

        # descriptor queues against the spine edges
        set fed {}
        foreach inst [macros_of $block fakeram7_64x256] {
            set box [$inst getBBox]
            foreach {name tile_box edge} [list u_tile_nw $nw top u_tile_ne $ne top u_tile_sw $sw bottom u_tile_se $se bottom] {
                set near [expr {$edge eq "top" ? [$tile_box yMin] - [$box yMax] : [$box yMin] - [$tile_box yMax]}]
                if {$near >= 0 && $near <= 3 * $dbu && [$box xMin] >= [$tile_box xMin] && [$box xMax] <= [$tile_box xMax]} { lappend fed $name }
            }
        }
        if {[lsort -unique $fed] ne [lsort {u_tile_ne u_tile_nw u_tile_se u_tile_sw}] || [llength $fed] != 4} {
            fail "descriptor queues feed [lsort $fed], not one each against the four tiles"
        } else {
            pass "a descriptor queue against each tile"
        }

        # sum banks at the east end, east of every descriptor queue
        set queues_east [$core xMin]
        foreach inst [macros_of $block fakeram7_64x256] { set queues_east [expr {max($queues_east, [[$inst getBBox] xMax])}] }
        set banks 0
        foreach inst [macros_of $block fakeram_256x128] {
            set box [$inst getBBox]
            incr banks
            if {[$box xMin] < $queues_east || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
                fail "sum bank [$inst getName] is not at the east end of the spine"
            }
        }
        if {$banks == 4} { pass "four sum banks at the east end of the spine" } else { fail "found $banks sum banks, expected 4" }

        # top pin sides
        set wrong 0
        dict for {name place} $pins {
            lassign $place side x y
            if {$name eq "clk"} {
                if {$side ne "south" || $x < [um [$sw xMax]] || $x > [um [$se xMin]]} { fail "clk does not enter the south channel" }
            } elseif {$side ne "west" || $y < [um $spine_bottom] || $y > [um $spine_top]} {
                if {$wrong < 10} { fail "port $name is not on the west edge at the spine" }
                incr wrong
            }
        }
        if {!$wrong} { pass "ports on the west edge at the spine, clk in the south channel" }
    }
}

# verdict
if {[llength $::check_failures]} {
    error "check_floorplan: $level fails [llength $::check_failures] checks"
}
puts "check_floorplan: $level passes"
