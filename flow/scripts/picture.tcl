# Placement picture: cell boxes

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(JFP_BOXES) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# write each cell's box with its kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ICG* $cell]} {
        set kind gate
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set kind buffer
    } elseif {[$master getType] ne "CORE"} {
        set kind physical
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
