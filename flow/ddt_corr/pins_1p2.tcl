# PIN PLACEMENT
# Release 1.2 keeps release 1.1's pins, so that the top's routing still meets
# them: each port goes where the table of release 1.1's final DEF puts it.
set block [ord::get_db_block]
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}

set table [open $::env(PIN_TABLE)]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $table

if {$placed != $signal_pins} {
    error "pins_1p2.tcl: the table places $placed pins, the design has $signal_pins"
}
