# SCAN CHAIN STITCHING
# Two chains, each starting and ending at the port corner (southeast). The
# scan flops are split into two sectors around the corner by angle. Each
# chain runs outward through the first half of its sector and back through
# the second, in bands of equal distance from the corner, so that both ends
# lie near the scan ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_x [expr {[$die xMax] / double($dbu)}]
set corner_y [expr {[$die yMin] / double($dbu)}]
set chains 2
set band_width 40.0

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set dx [expr {$corner_x - $x / double($dbu)}]
    set dy [expr {$y / double($dbu) - $corner_y}]
    lappend flops [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] [$inst getName] $inst]
}
set flops [lsort -real -index 0 [lsort -index 2 $flops]]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

proc chain_order {sector band_width} {
    set half [expr {[llength $sector] / 2}]
    set order {}
    foreach part [list [lrange $sector 0 [expr {$half - 1}]] [lrange $sector $half end]] outward {1 0} {
        set bands {}
        foreach flop $part {
            dict lappend bands [expr {int([lindex $flop 1] / $band_width)}] $flop
        }
        set band_list [lsort -integer [dict keys $bands]]
        if {!$outward} { set band_list [lreverse $band_list] }
        set turn 0
        foreach band $band_list {
            set members [lsort -real -index 0 [dict get $bands $band]]
            if {$turn % 2} { set members [lreverse $members] }
            lappend order {*}$members
            incr turn
        }
    }
    return $order
}

proc net_of_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set sector [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set previous [net_of_port $block "scan_in\[$chain\]"]
    foreach flop [chain_order $sector $band_width] {
        set inst [lindex $flop 3]
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    # The RTL ties the scan output low. Its tie cell is dropped and the last
    # flop of the chain drives the port instead.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            set drivers [lmap iterm [$old_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            set loads [expr {[llength [$old_net getITerms]] - [llength $drivers]}]
            if {$loads == 0} {
                foreach driver $drivers {
                    set tie [$driver getInst]
                    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
                }
                odb::dbNet_destroy $old_net
            }
        }
    }
    # A port net of its own keeps the last flop's functional port apart.
    if {[llength [$previous getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_${chain}_net"]
        [$buffer findITerm X] connect $previous
    }
    $out_term connect $previous
    utl::info FLW 11 "scan chain $chain: [llength $sector] flops"
}
