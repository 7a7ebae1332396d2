# MACRO PLACEMENT
# Engine 0's lag-sum store lies along the north edge as R0 and engine 1's
# along the south edge as MX, so both face their bottom-edge pins inward. The
# partition store lies beside engine 0's on the north edge, at the port
# corner's side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Instances of a master, ordered by the engine index in their path.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        if {![regexp {eng[a-z_]*\W*(\d+)} $name -> index]} { set index 0 }
        lappend found [list $index $name $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set lag_stores [macros_of $::env(LAG_STORE)]
set partition_stores [macros_of $::env(PARTITION_STORE)]
if {[llength $lag_stores] != 2 || [llength $partition_stores] != 1} {
    utl::error FLW 1 "expected 2 lag-sum stores and 1 partition store, found [llength $lag_stores] and [llength $partition_stores]"
}
lassign $lag_stores engine0_store engine1_store

lassign [size_of $engine0_store] width height
place_macro -macro_name [$engine0_store getName] -location [list $core_lx [expr {$core_uy - $height}]] -orientation R0 -exact
place_macro -macro_name [$engine1_store getName] -location [list $core_lx $core_ly] -orientation MX -exact

set partition_store [lindex $partition_stores 0]
lassign [size_of $partition_store] width height
place_macro -macro_name [$partition_store getName] -location [list [expr {$core_ux - $width}] [expr {$core_uy - $height}]] -orientation R0 -exact

# KEEP-OUTS
# Cells stay clear of each macro's edges, and further from its pin edge so
# that the Metal2 pins can be reached.
set pin_side_keepout 12.0
set other_keepout 4.0
foreach inst [concat $lag_stores $partition_stores] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu) - $other_keepout}]
    set ux [expr {[$box xMax] / double($dbu) + $other_keepout}]
    if {[$inst getOrient] eq "R0"} {
        set ly [expr {[$box yMin] / double($dbu) - $pin_side_keepout}]
        set uy [expr {[$box yMax] / double($dbu) + $other_keepout}]
    } else {
        set ly [expr {[$box yMin] / double($dbu) - $other_keepout}]
        set uy [expr {[$box yMax] / double($dbu) + $pin_side_keepout}]
    }
    set lx [expr {max($lx, $core_lx)}]
    set ly [expr {max($ly, $core_ly)}]
    set ux [expr {min($ux, $core_ux)}]
    set uy [expr {min($uy, $core_uy)}]
    odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}
