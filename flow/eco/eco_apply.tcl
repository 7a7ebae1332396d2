# FUNCTIONAL ECO ON THE ROUTED PARTITION
# Applies the plan of flow/eco/eco_cones.py to the release's final database:
# new cells and nets, pin moves onto them, a sweep of the logic that they
# leave unread, legalisation of the new cells alone, and routing of the
# touched nets.
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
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

# Every placed cell is locked until legalisation, so that timing repair and
# the placer change only new cells.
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

# TIMING REPAIR OF THE NEW CELLS
# Every release cell and every net that the ECO left alone is marked
# do-not-touch, so that sizing and buffering change only the new logic and
# the nets that it reads; the marks are lifted again afterwards.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set protected_insts {}
set protected_nets {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend protected_insts $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend protected_nets $net
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst $protected_insts {
    $inst setDoNotTouch 0
}
foreach net $protected_nets {
    $net setDoNotTouch 0
}

# ROOM AND LEGAL PLACES
# The rows are full of fill. Each new cell, repair buffers included, takes
# the nearest run of fill cells wide enough for it, in its own row or the
# next two either side; the fill goes and the cell takes the run's start
# with the row's orientation. Filler placement closes the gaps after routing.
set fill_masters $::env(FILL_CELLS)
set row_height 0
set row_orients [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orients $y [$row getOrient]
    set row_height [[$row getSite] getHeight]
}
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
dict for {y cells} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $cells]
}

set unfilled 0
set new_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend new_insts $inst
    }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_insts] {
    set width [[$inst getMaster] getWidth]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach row_y [dict keys $fill_rows] {
        set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$row_distance > 2.5 * $row_height} continue
        set cells [dict get $fill_rows $row_y]
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set left [lindex $cells $first 0]
            set right [lindex $cells $first 1]
            set last $first
            while {$right - $left < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $right} {
                incr last
                set right [lindex $cells $last 1]
            }
            if {$right - $left < $width} continue
            set distance [expr {max($left - $x, 0, $x - $right) + $row_distance}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_y $first $last]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 990 "no room for [$inst getName]"
    }
    lassign $best distance row_y first last
    set cells [dict get $fill_rows $row_y]
    set left [lindex $cells $first 0]
    foreach cell [lrange $cells $first $last] {
        odb::dbInst_destroy [$block findInst [lindex $cell 2]]
        incr unfilled
    }
    dict set fill_rows $row_y [lreplace $cells $first $last]
    $inst setOrient [dict get $row_orients $row_y]
    $inst setLocation $left $row_y
}
utl::info FLW 991 "ECO: [llength $new_insts] new cells placed, $unfilled fill cells taken out"

# LEGALISATION
# The release cells are still locked, so only new cells may move.
detailed_placement
check_placement -verbose
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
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
