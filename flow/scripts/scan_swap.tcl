# Scan flop swap

# scan_replace fails on ASAP7, so every flop is replaced by its scan twin here by odb: DFFHQN by SDFH and DFFLQN
# by SDFL, both with QN only, at the same drive and threshold voltage. swapMaster refuses masters with other pins,
# so the twin is a new instance that takes the old one's name and nets. The instance names in JFP_SCAN_EXCLUDE
# (glob patterns) stay plain. SE is joined to scan_en. Until the chains are stitched by location after global
# placement, each SI is tied to its own flop's QN, so that every shift path is timed from the start.

set db [ord::get_db]
set block [ord::get_db_block]

# find scan_en
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} { utl::error FLW 901 "scan swap: $::env(DESIGN_NAME) has no scan_en port" }
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_term connect $enable_net
}

set excluded [env_var_or_empty JFP_SCAN_EXCLUDE]
set swapped 0
set kept {}
set lacking {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $cell]} continue
    set name [$inst getName]

    # skip excluded flops
    set skip 0
    foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} { lappend kept "$name ($cell)"; continue }

    # find the twin
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> edge drive vt]} {
        lappend lacking "$name ($cell)"
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$twin eq "NULL"} { utl::error FLW 902 "scan swap: SDF${edge}x${drive}_ASAP7_75t_${vt} is not loaded" }

    # replace the flop, keeping its name and nets
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
    }
    set scan [odb::dbInst_create $block $twin "${name}.scan_swap"]
    if {$scan eq "NULL"} { utl::error FLW 903 "scan swap: cannot create [$twin getName] for $name" }
    odb::dbInst_destroy $inst
    $scan rename $name
    set inst $scan
    dict for {pin net} $nets {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { utl::error FLW 906 "scan swap: [$twin getName] has no pin $pin" }
        $term connect $net
    }

    # connect SE and SI
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}_scan_qn"]
        $output connect $output_net
    }
    [$inst findITerm SI] connect $output_net
    incr swapped
}

# report
puts "scan swap: $swapped flops swapped, [llength $kept] excluded"
foreach entry $kept { puts "  excluded: $entry" }
if {[llength $lacking]} {
    foreach entry [lrange $lacking 0 19] { puts "  no scan twin: $entry" }
    utl::error FLW 904 "scan swap: [llength $lacking] sequential cells have no scan twin and are not excluded"
}
if {$swapped == 0} { utl::error FLW 905 "scan swap: no flop was swapped" }
