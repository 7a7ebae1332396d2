# PIN PLACEMENT
# Every port sits at the southeast corner, which faces the centre of the chip
# in each of the four placements of the partition. Inputs from the sequencer
# and the configuration registers take the south edge, results and the rest
# of the outputs the east edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_ux [expr {[$die xMax] / double($dbu)}]
set corner_span 320.0
set corner_gap 8.0

set south_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend east_pins [$bterm getName]
    } else {
        lappend south_pins [$bterm getName]
    }
}

set south_from [expr {$die_ux - $corner_span}]
set south_to [expr {$die_ux - $corner_gap}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names $east_pins -region right:$corner_gap-$corner_span
