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
# the nets that it reads; the marks are lifted again afterwards.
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

# ROOM AND LOCKS
# The fill goes for the session and every cell that is not new is locked, so
# that the repair and the placer move only new cells into the free sites.
# Filler placement fills the gaps again after routing; its cells are named
# by their place, so unchanged rows get the same fill back.
proc eco_lock {block new_cells} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    return $locked
}

proc eco_unlock {block locked} {
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc eco_place {} {
    detailed_placement
    check_placement -verbose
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

# Cells whose name is new, or whose master or place changed since the last
# snapshot: the repair's own legalisation may move a cell that it sized.
proc eco_changed {block snapshot} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $state} {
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
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}
