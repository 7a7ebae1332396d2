# FUNCTIONAL ECO ON THE ROUTED PARTITION
# Applies the plan of flow/eco/eco_cones.py to the release's final database:
# new cells and nets, pin moves onto them, a sweep of the logic that they
# leave unread, legalisation of the new cells alone, and routing of the
# touched nets.
source [file join [file dirname [info script]] eco_steps.tcl]
eco_read_design
set block [ord::get_db_block]
set db [ord::get_db]

set plan {}
set stream [open $::env(ECO_PLAN)]
while {[gets $stream line] >= 0} {
    lappend plan [split $line "\t"]
}
close $stream

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 981 "ECO plan names an unknown net $name"
    }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 982 "ECO plan names an unknown instance $name"
    }
    return $inst
}

global_route -start_incremental
set locked [eco_lock $block [dict create]]
set release [eco_snapshot $block]

# NEW NETS, CELLS AND PIN MOVES
set touched [dict create]
set new_cells [dict create]
set sweepable [dict create]
set released {}
set added 0
set moved 0
foreach step $plan {
    set kind [lindex $step 0]
    switch $kind {
        net {
            odb::dbNet_create $block [lindex $step 1]
        }
        cell {
            lassign $step kind name master_name x y
            dict set new_cells $name 1
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 983 "no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                utl::error FLW 984 "instance $name exists already"
            }
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr added
        }
        connect {
            lassign $step kind name pin net_name
            set iterm [[find_inst $block $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 985 "no pin $pin on $name"
            }
            $iterm connect [find_net $block $net_name]
            dict set touched $net_name 1
        }
        move {
            lassign $step kind name pin net_name
            set iterm [[find_inst $block $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 986 "no pin $pin on $name"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                lappend released [$old getName]
                $iterm disconnect
            }
            $iterm connect [find_net $block $net_name]
            dict set touched $net_name 1
            puts "move $name/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $net_name"
            incr moved
        }
        sweepable {
            dict set sweepable [lindex $step 1] 1
        }
        default {
            utl::error FLW 987 "unknown ECO step $kind"
        }
    }
}
utl::info FLW 980 "ECO: $added cells added, $moved pins moved"

# SWEEP
# Logic that the moves leave unread goes, back through its fan-in until a
# net is still read. Registers, clock gates, the clock tree and physical
# cells are never taken; antenna diodes go with their net.
proc net_is_read {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        return 1
    }
    return 0
}

set removed {}
set worklist $released
while {[llength $worklist] > 0} {
    set name [lindex $worklist end]
    set worklist [lrange $worklist 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_is_read $net] || [$net getSigType] eq "CLOCK"} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && ![dict exists $sweepable [[$driver getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend worklist [$input getName]
                dict set touched [$input getName] 1
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
foreach name $removed {
    puts "remove $name"
}
utl::info FLW 988 "ECO: [llength $removed] cells removed by the sweep"

# TIMING REPAIR, PLACES AND ROUTING
# The first round of repair reads placement parasitics; later rounds
# (eco_repair.tcl) read the extraction of the routed result.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
eco_repair $block $new_cells $touched
eco_place
set changed [eco_changed $block $release]
foreach name $changed {
    dict set new_cells $name 1
}
set touched [eco_touch $block $changed $touched]
eco_unlock $block $locked
eco_route $block $touched
eco_write $block $new_cells
