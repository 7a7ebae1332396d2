# SCAN FLOP SWAP
# Every flip-flop becomes its muxed-scan twin before the power grid is built,
# since the grid step leaves no room for a swap later. The scan enable is
# wired here, the scan data inputs when the chains are stitched after the
# first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Reset synchronizer stages stay off the chains: shifting through them
# would reset the logic behind them in the middle of a load.
set unscanned {}
if {[info exists ::env(SCAN_EXCLUDE)]} { set unscanned $::env(SCAN_EXCLUDE) }

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $unscanned {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} continue
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$dont_touch} { $scan_flop setDoNotTouch 1 }
    incr swapped
}
utl::info FLW 10 "scan swap: $swapped flip-flops replaced by scan flip-flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates it infers low. Every gate must
# be open in scan shift, so each such gate takes test_mode, as the gates of
# the RTL do.
set test_mode [[$block findBTerm test_mode] getNet]
set rewired 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || $net eq $test_mode} continue
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} continue
    $test_enable disconnect
    $test_enable connect $test_mode
    incr rewired
}
utl::info FLW 11 "clock gates: $rewired test enables wired to test_mode"
