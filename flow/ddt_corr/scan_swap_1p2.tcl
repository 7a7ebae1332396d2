source [file join [file dirname [info script]] scan_swap.tcl]

# UNLOADED TIE CELLS
# Once the inferred gates' test enables take test_mode, the tie cells that
# the floorplan gave them drive nothing. Each is removed with its net.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
utl::info FLW 12 "unloaded tie cells removed: $removed"
