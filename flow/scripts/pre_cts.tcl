# Clock tree preparation

# The platform's clock wire estimate (51 ohm/um) is far above the layer that the tree routes on.
set_wire_rc -clock -layer $::env(JFP_CLOCK_WIRE_LAYER)

# The tree builder would put the macros on a macro tree of their own, clocked far ahead of the flops. Their clock
# pins are taken off the clock net here and hung on the register tree after it is built (post_cts.tcl).
set ::jfp_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $::env(JFP_HUNG_MACROS) [$master getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
            continue
        }
        lappend ::jfp_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::jfp_macro_clock_pins] macro clock pins taken off their nets"
