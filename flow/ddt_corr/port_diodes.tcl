# PORT DIODES
# The abstract that the top routes against has no antenna values, so a long
# top wire into an input port could break the gate's antenna ratio unseen.
# Each input net gets a diode beside its port, before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode "port_diode_[string map {[ _ ] {}} [$bterm getName]]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 20 "port diodes: $added"
