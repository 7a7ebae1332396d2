# SCAN INPUT BUFFERS
# The RTL never reads scan_in, so the port buffering of the floorplan passes
# both pins by and the stitch joins each straight to the first flop of its
# chain. A buffer beside that flop keeps it off the port. It is added after
# the tree, since global placement removes the buffers that it finds, and
# held from timing repair, which would take it out again.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain < 2} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$port_net getITerms]
    set chain_net [odb::dbNet_create $block "scan_in_${chain}_chain"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $chain_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $chain_net
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
set_dont_touch [get_cells scan_in_buffer_*]

source [file join [file dirname [info script]] cts.tcl]
