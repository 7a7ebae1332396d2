# PIN PLACEMENT
# Every port sits on the south edge at the southeast corner, which faces the
# band at the centre of the chip in each of the four placements of the
# partition. The east edge faces a plain channel of one to two tracks' worth
# of wires per micron, too narrow for the results, so it takes no pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_ux [expr {[$die xMax] / double($dbu)}]
set corner_span 320.0
set corner_gap 8.0

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend pins [$bterm getName]
}

set south_from [expr {$die_ux - $corner_span}]
set south_to [expr {$die_ux - $corner_gap}]
set_io_pin_constraint -pin_names $pins -region bottom:$south_from-$south_to
