# STEPS SHARED BY THE ECO SESSIONS
# Sourced by eco_apply.tcl (the change) and eco_repair.tcl (later timing
# repair rounds on extracted parasitics).

# LIBRARIES AND DATABASE
# The technology's layer resistances are kept as read, since the platform's
# estimation settings change them in the database.
proc eco_read_design {} {
    define_corners slow fast
    foreach lib $::env(ECO_LIBS_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(ECO_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
    read_db $::env(ECO_DB_IN)
    set ::eco_layer_rc {}
    foreach layer [[ord::get_db_tech] getLayers] {
        lappend ::eco_layer_rc $layer [$layer getResistance] [$layer getCapacitance]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(FASTROUTE_TCL)
}

# TIMING REPAIR
# Every cell that is not new and every net that the ECO left alone is marked
# do-not-touch, so that sizing and buffering change only the new logic and
# the nets that it reads; the marks are lifted again afterwards. Returns the
# names and masters of the new cells before the repair.
proc eco_repair {block new_cells touched} {
    set protected_insts {}
    set protected_nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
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
    if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
        source $::env(ECO_REPAIR_SETTINGS)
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
}

# ROOM AND LEGAL PLACES
# The rows are full of fill. Each new or resized cell takes the nearest run
# of fill cells wide enough for it, in its own row or the next two either
# side; the fill goes and the cell takes the run's start with the row's
# orientation. Every other cell is locked while the placer checks the
# result. Filler placement closes the gaps after routing.
proc eco_place {block cells} {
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
    dict for {y row_cells} $fill_rows {
        dict set fill_rows $y [lsort -integer -index 0 $row_cells]
    }

    set unfilled 0
    foreach name [lsort $cells] {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        foreach row_y [dict keys $fill_rows] {
            set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
            if {$row_distance > 2.5 * $row_height} continue
            set row_cells [dict get $fill_rows $row_y]
            set count [llength $row_cells]
            for {set first 0} {$first < $count} {incr first} {
                set left [lindex $row_cells $first 0]
                set right [lindex $row_cells $first 1]
                set last $first
                while {$right - $left < $width && $last + 1 < $count && [lindex $row_cells [expr {$last + 1}] 0] == $right} {
                    incr last
                    set right [lindex $row_cells $last 1]
                }
                if {$right - $left < $width} continue
                set distance [expr {max($left - $x, 0, $x - $right) + $row_distance}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row_y $first $last]
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 990 "no room for $name"
        }
        lassign $best distance row_y first last
        set row_cells [dict get $fill_rows $row_y]
        set left [lindex $row_cells $first 0]
        foreach cell [lrange $row_cells $first $last] {
            odb::dbInst_destroy [$block findInst [lindex $cell 2]]
            incr unfilled
        }
        dict set fill_rows $row_y [lreplace $row_cells $first $last]
        $inst setOrient [dict get $row_orients $row_y]
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 991 "ECO: [llength $cells] cells placed, $unfilled fill cells taken out"

    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
            dict set statuses [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    check_placement -verbose
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    global_connect
}

# INCREMENTAL ROUTING
# The wires of every touched net go, and global and detailed routing take
# them again; the router's violations go to the report. A rerouted long net
# can break an antenna rule again: repair and route until none is left, at
# most twice.
proc eco_route {block touched} {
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
    for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
        repair_antennas
        detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$route_args
    }
    check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}

# The nets of the given cells, added to the touched nets.
proc eco_touch {block cells touched} {
    foreach name $cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    return $touched
}

# OUTPUTS
# As the flow's final stage: the database, then the DEF without routing
# obstructions, and the netlists with and without supplies. The names of
# the new cells go to a list for later repair rounds.
proc eco_write {block new_cells} {
    foreach {layer resistance capacitance} $::eco_layer_rc {
        $layer setResistance $resistance
        $layer setCapacitance $capacitance
    }
    write_db $::env(ECO_DB_OUT)
    set stream [open $::env(ECO_CELLS_OUT) w]
    foreach name [lsort [dict keys $new_cells]] {
        if {[$block findInst $name] ne "NULL"} {
            puts $stream $name
        }
    }
    close $stream
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_def $::env(ECO_DEF_OUT)
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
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
}

# Cells whose name is new or whose master changed since the last snapshot.
proc eco_changed {block snapshot} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $master} {
            lappend changed $name
        }
    }
    return $changed
}

# The pins of each named net, to find the nets that a repair rewired.
proc eco_net_pins {block names} {
    set pins [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict set pins $name [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc eco_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [[$inst getMaster] getName]
    }
    return $snapshot
}
