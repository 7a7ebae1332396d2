# FUNCTIONAL ECO ON THE ROUTED PARTITION
# Applies the plan of flow/eco/eco_cones.py to the release's final database:
# new cells and nets, pin moves onto them, a sweep of the logic that they
# leave unread, legalisation of the new cells alone, and routing of the
# touched nets.
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl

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

# ROUTING SETTINGS
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ROOM FOR THE NEW CELLS
# The rows are full of fill, so the fill cells around the new cells' first
# places are taken out; filler placement closes the gaps after routing.
set unfilled 0
foreach step $plan {
    if {[lindex $step 0] eq "unfill"} {
        odb::dbInst_destroy [find_inst $block [lindex $step 1]]
        incr unfilled
    }
}

# Every placed cell is locked, so that legalisation moves only new cells.
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# NEW NETS, CELLS AND PIN MOVES
set touched [dict create]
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
        unfill {}
        default {
            utl::error FLW 987 "unknown ECO step $kind"
        }
    }
}
utl::info FLW 980 "ECO: $added cells added, $moved pins moved, $unfilled fill cells taken out"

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

# LEGALISATION
detailed_placement
check_placement -verbose
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
global_connect

# INCREMENTAL ROUTING
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::info FLW 989 "ECO: $rerouted touched nets routed again"
global_route -end_incremental
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 1]
detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$route_args

# ANTENNAS
# A rerouted long net can break an antenna rule again: repair and route
# until none is left, at most twice.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$route_args
}
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# OUTPUTS
# As the flow's final stage: the database, then the DEF without routing
# obstructions, and the netlists with and without supplies.
write_db $::env(ECO_DB_OUT)
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_DEF_OUT)
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
                || [string match ENDCAP* $type]
                || ($signals == 0 && [sta::find_liberty_cell [$master getName]] eq "")} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO_VERILOG_OUT)
write_verilog -include_pwr_gnd $::env(ECO_PG_VERILOG_OUT)
