# Scan stitching by location

# JFP_SCAN_CHAINS lists the chains of this level as CLOCK:NUMBER. The scan flops of each clock are shared among its
# chains in strips, balanced by count. A strip runs away from the scan pins and back: the tile's strips stand
# upright from its spine edge, the top's lie across the spine from its west edge. A synchronizer's first stage is
# always followed by its own second stage, so that no chain ends on it and its output feeds only that flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set upright [expr {$::env(DESIGN_NAME) eq "jfp_tile"}]
set first_stages $::env(JFP_SYNC_FIRST_STAGES)
set excluded [env_var_or_empty JFP_SCAN_EXCLUDE]

# Trace a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 32} {incr hops} {
        foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [$term getName] } }
        set driver "NULL"
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set net "NULL"
            foreach term [$inst getITerms] { if {[$term isInputSignal]} { set net [$term getNet] } }
        } else {
            return ""
        }
    }
    return ""
}

# Follow a flop's output through buffers and inverters to the flops whose D it reaches.
proc data_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && [[$term getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# collect the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match SDF* [$master getName]]} continue
    set skip 0
    foreach pattern $excluded { if {[string match $pattern [$inst getName]]} { set skip 1 } }
    if {$skip} { utl::error FLW 971 "scan stitch: [$inst getName] is excluded but is a scan flop" }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { utl::error FLW 972 "scan stitch: the clock of [$inst getName] reaches no port" }
    dict lappend flops $clock $inst
}

# pair each synchronizer's first stage with its second
set partner [dict create]
set seconds [dict create]
dict for {clock insts} $flops {
    foreach inst $insts {
        set matched 0
        foreach pattern $first_stages { if {[string match $pattern [$inst getName]]} { set matched 1 } }
        if {!$matched} continue
        set loads [data_loads [[$inst findITerm QN] getNet]]
        if {[llength $loads] != 1 || ![string match SDF* [[[lindex $loads 0] getMaster] getName]]} {
            utl::error FLW 973 "scan stitch: first stage [$inst getName] feeds [llength $loads] flops, not one scan flop"
        }
        dict set partner [$inst getName] [lindex $loads 0]
        dict set seconds [[lindex $loads 0] getName] 1
    }
}

# group the chains by clock
set chains [dict create]
foreach entry $::env(JFP_SCAN_CHAINS) {
    lassign [split $entry :] clock number
    dict lappend chains $clock $number
}
dict for {clock insts} $flops {
    if {![dict exists $chains $clock]} { utl::error FLW 974 "scan stitch: [llength $insts] scan flops on $clock, which has no chain" }
}

# Order one half strip: bands across the run, each band swept in turn from one side to the other.
proc sweep {units along rising band} {
    set keyed {}
    foreach unit $units {
        lassign [lindex $unit 1] x y
        set position [expr {$along eq "y" ? $y : $x}]
        set side [expr {$along eq "y" ? $x : $y}]
        set row [expr {int(floor($position / $band))}]
        if {!$rising} { set row [expr {-$row}] }
        set side [expr {$row % 2 ? -$side : $side}]
        lappend keyed [list $row $side $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
    return $ordered
}

set band [expr {round(4.32 * $dbu)}]
set along [expr {$upright ? "y" : "x"}]
set across_index [expr {$upright ? 0 : 1}]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
if {$buffer_master eq "NULL"} { utl::error FLW 975 "scan stitch: BUFx4_ASAP7_75t_R is not loaded" }
set lengths {}

dict for {clock numbers} $chains {
    if {![dict exists $flops $clock]} { utl::error FLW 976 "scan stitch: chains [join $numbers ,] are on $clock, which clocks no scan flop" }

    # make units: single flops, and synchronizer pairs at the first stage's place
    set units {}
    foreach inst [dict get $flops $clock] {
        if {[dict exists $seconds [$inst getName]]} continue
        set members [list $inst]
        if {[dict exists $partner [$inst getName]]} { lappend members [dict get $partner [$inst getName]] }
        lappend units [list $members [centre $inst]]
    }
    set total [llength [dict get $flops $clock]]

    # cut the strips across the pin edge, balanced by count
    # The top's strips are numbered from north to south, the order of its scan pins.
    set units [lsort -integer -index [list 1 $across_index] $units]
    if {!$upright} { set units [lreverse $units] }
    set count [llength $numbers]
    set strips {}
    set strip {}
    set filled 0
    set index 0
    foreach unit $units {
        lappend strip $unit
        incr filled [llength [lindex $unit 0]]
        if {$filled >= round(double($total) * ($index + 1) / $count) && $index < $count - 1} {
            lappend strips $strip
            set strip {}
            incr index
        }
    }
    lappend strips $strip

    foreach number $numbers strip $strips {
        # split the strip into an outward and a return half
        set strip [lsort -integer -index [list 1 $across_index] $strip]
        set half [expr {[llength $strip] / 2}]
        set out_half [lrange $strip 0 [expr {$half - 1}]]
        set back_half [lrange $strip $half end]
        set order [concat [sweep $out_half $along 1 $band] [sweep $back_half $along 0 $band]]
        set members {}
        foreach unit $order { lappend members {*}[lindex $unit 0] }

        # buffer scan_in
        set in_term [$block findBTerm "scan_in\[$number\]"]
        set out_term [$block findBTerm "scan_out\[$number\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} { utl::error FLW 977 "scan stitch: chain $number has no scan ports" }
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} { set in_net [odb::dbNet_create $block "scan_in\[$number\]"]; $in_term connect $in_net }
        if {[llength [$in_net getITerms]]} { utl::error FLW 978 "scan stitch: scan_in\[$number\] already drives [llength [$in_net getITerms]] pins" }
        set pin_box [$in_term getBBox]
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$number"]
        [$buffer findITerm A] connect $in_net
        set net [odb::dbNet_create $block "scan_in_buffered_$number"]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED

        # link the flops, SI to the previous QN
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]; $qn connect $net }
        }

        # Drive scan_out from the last QN through a buffer, in place of the constant that the RTL ties it to.
        set out_net [$out_term getNet]
        if {$out_net ne "NULL"} {
            foreach term [$out_net getITerms] {
                if {![$term isOutputSignal]} continue
                set driver [$term getInst]
                set inputs {}
                foreach input [$driver getITerms] { if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] } }
                odb::dbInst_destroy $driver
                foreach input $inputs {
                    foreach tie [$input getITerms] {
                        if {[string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$input getITerms]] == 1} { odb::dbInst_destroy [$tie getInst] }
                    }
                    if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} { odb::dbNet_destroy $input }
                }
            }
            foreach term [$out_net getITerms] { utl::error FLW 979 "scan stitch: scan_out\[$number\] still reaches [[$term getInst] getName]" }
        } else {
            set out_net [odb::dbNet_create $block "scan_out\[$number\]"]
            $out_term connect $out_net
        }
        set pin_box [$out_term getBBox]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED

        lappend lengths "$number:[llength $members]"
        puts [format "scan stitch: chain %d on %s holds %d flops" $number $clock [llength $members]]
    }
}

# Keep the port buffers inside the core, where detailed placement legalizes them.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![string match scan_*_buffer_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
}
puts "scan stitch: [llength $lengths] chains, [dict size $partner] synchronizer pairs kept together"
