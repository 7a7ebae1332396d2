# CONNECTIVITY DUMP
# One line for each port, instance and signal pin, in the database's own
# names, so that the ECO planner reads the release layout and the patched
# synthesis alike. A netlist is read as the flow's floorplan step reads it.
if {[info exists ::env(DUMP_DB)] && $::env(DUMP_DB) ne ""} {
    read_db $::env(DUMP_DB)
} else {
    foreach lef $::env(DUMP_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(DUMP_VERILOG)
    link_design $::env(DUMP_TOP)
}
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

proc net_name {net} {
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set x 0
    set y 0
    set pins [$bterm getBPins]
    if {[llength $pins] > 0} {
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]] $x $y] \t]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] \
        [$inst getPlacementStatus] $x $y [$master getWidth] [$master getHeight]] \t]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [net_name [$iterm getNet]]] \t]
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out [join [list net [$net getName] [$net getSigType] [expr {[$net getWire] ne "NULL"}]] \t]
}
close $out
