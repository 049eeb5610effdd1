# writes one line per instance: kind x1 y1 x2 y2 (um), for scripts/layout_picture.py
set odb_file $::env(PICTURE_ODB)
set out_file $::env(PICTURE_BOXES)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match "*Filler*" $name] || [string match "sg13g2_fill*" $name]} continue
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isPad] || [string match "bondpad*" $name] || [$master getType] eq "PAD_SPACER"} {
        set kind pad
    } elseif {[string match "*Corner*" $name]} {
        set kind pad
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
