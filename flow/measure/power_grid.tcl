# SETTINGS
proc grid_fail {message} {
    puts stderr "measure: $message"
    exit 2
}

proc grid_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    grid_fail "$name is not set"
}

proc grid_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        grid_fail "missing or empty file: $path"
    }
    return $path
}

set out [grid_env MEASURE_OUT]
file mkdir $out

# DESIGN AT THE POWER CORNER
foreach lib [grid_env MEASURE_LIBS] {
    read_liberty [grid_file $lib]
}
read_db [grid_file [grid_env MEASURE_DB]]
set ::clock_tree_built [grid_env MEASURE_TREE_BUILT 1]
read_sdc [grid_file [grid_env MEASURE_SDC]]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source [grid_file [grid_env MEASURE_RC_SCRIPT]]
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    read_spef [grid_file $::env(MEASURE_SPEF)]
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# ACTIVITY
# A VCD of the workload gives the activity where there is one; otherwise the
# timer's default activity stands, and the summary says so.
set activity "default activity"
if {[info exists ::env(MEASURE_VCD)] && $::env(MEASURE_VCD) ne ""} {
    read_vcd -scope [grid_env MEASURE_VCD_SCOPE] [grid_file $::env(MEASURE_VCD)]
    set activity "VCD $::env(MEASURE_VCD)"
}

# HARDENED BLOCKS
# A partition's model carries no switching power, so each instance takes
# the power that its own level's run measured.
set block_power {}
if {[info exists ::env(MEASURE_BLOCK_POWER)]} {
    foreach {master watts} $::env(MEASURE_BLOCK_POWER) {
        if {![string is double -strict $watts]} {
            grid_fail "no power given for $master"
        }
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                set_pdnsim_inst_power -inst [$inst getName] -power $watts
                incr count
            }
        }
        if {$count == 0} {
            grid_fail "no instance of $master for its power"
        }
        lappend block_power "$master $watts W x $count"
    }
}

# PADS
# A pad cell's Liberty puts its output load on iovdd, so the timer's pad
# power is not drawn from the core grid: the pads are left out of the core
# nets' current, as sign-off's drop analysis leaves them out.
set pad_count 0
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        incr pad_count
    }
}

report_power > $out/power.rpt
set stream [open $out/power.rpt]
set total ""
set pad_total 0.0
foreach line [split [read $stream] \n] {
    regexp {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> pad_total
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
        break
    }
}
close $stream
if {![string is double -strict $total] || ![string is double -strict $pad_total]} {
    grid_fail "cannot read the total or the pad power in $out/power.rpt"
}

# SOURCES
# At the chip the rails are fed where the core supply pads meet the ring:
# each ring wire over a supply pad of the net is a source. A partition is
# fed from the top's TopMetal2 stripes, which cross each of its top-layer
# supply straps every MEASURE_FEED_PITCH microns.
proc pad_sources {net} {
    set points {}
    set pads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "PAD_POWER"} {
            lappend pads [$inst getBBox]
        }
    }
    if {[llength $pads] == 0} {
        grid_fail "no supply pad on [$net getName]"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            foreach pad $pads {
                set x0 [expr {max([$box xMin], [$pad xMin])}]
                set y0 [expr {max([$box yMin], [$pad yMin])}]
                set x1 [expr {min([$box xMax], [$pad xMax])}]
                set y1 [expr {min([$box yMax], [$pad yMax])}]
                if {$x1 > $x0 && $y1 > $y0} {
                    lappend points [list [$box getTechLayer] $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    # Only the highest layer that reaches a pad is kept, since the solver
    # takes its sources on one layer.
    set top -1
    foreach point $points {
        set top [expr {max($top, [[lindex $point 0] getRoutingLevel])}]
    }
    set sources {}
    foreach point $points {
        lassign $point layer x0 y0 x1 y1
        if {[$layer getRoutingLevel] == $top} {
            lappend sources [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {min($x1 - $x0, $y1 - $y0)}]]
        }
    }
    return $sources
}

proc strap_sources {net pitch} {
    set boxes {}
    set top -1
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top} {
                    set top $level
                    set boxes {}
                }
                if {$level == $top} {
                    lappend boxes $box
                }
            }
        }
    }
    if {[llength $boxes] == 0} {
        grid_fail "no block pin on [$net getName]"
    }
    set sources {}
    foreach box $boxes {
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        if {$length < $pitch} {
            continue
        }
        for {set along [expr {$pitch / 2}]} {$along < $length} {set along [expr {$along + $pitch}]} {
            if {[$box getDY] > [$box getDX]} {
                lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] + $along}] $width]
            } else {
                lappend sources [list [expr {[$box xMin] + $along}] [expr {([$box yMin] + [$box yMax]) / 2}] $width]
            }
        }
    }
    return $sources
}

# ANALYSIS
set feed [grid_env MEASURE_FEED]
set summary [open $out/summary.txt w]
puts $summary "design [$block getName]"
puts $summary "activity $activity"
puts $summary "total_power $total W"
puts $summary "pad_power $pad_total W of $pad_count pad cells, not drawn from the core nets"
foreach entry $block_power {
    puts $summary "block_power $entry"
}
foreach net_name [grid_env MEASURE_NETS] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        grid_fail "no net $net_name"
    }
    set volts [grid_env MEASURE_SUPPLY_V]
    if {[$net getSigType] eq "GROUND"} {
        set volts 0
    }
    if {$feed eq "pads"} {
        set sources [pad_sources $net]
    } elseif {$feed eq "straps"} {
        set sources [strap_sources $net [expr {round([grid_env MEASURE_FEED_PITCH] * $dbu)}]]
    } else {
        grid_fail "MEASURE_FEED is pads or straps, not $feed"
    }
    if {[llength $sources] == 0} {
        grid_fail "no source found on $net_name"
    }
    set stream [open $out/$net_name.vsrc w]
    foreach source $sources {
        lassign $source x y size
        puts $stream [format "%.3f, %.3f, %.3f, %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($size) / $dbu}] $volts]
    }
    close $stream
    puts $summary "net $net_name [$net getSigType] $volts V, [llength $sources] sources by $feed"

    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc \
        -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv

    # Geometry for the current check: every wire box, and every via with
    # its cut count.
    set stream [open $out/$net_name.shapes.csv w]
    puts $stream "kind,layer,x0,y0,x1,y1,cuts"
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                # The via's metal is also a wire to the solver, which
                # joins neighbouring vias through it.
                set cuts {}
                set metals {}
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        dict incr cuts [$layer getName]
                    } else {
                        dict set metals [$layer getName] 1
                    }
                }
                foreach layer [dict keys $metals] {
                    puts $stream [format "wire,%s,%.4f,%.4f,%.4f,%.4f,0" $layer \
                        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                }
                dict for {layer count} $cuts {
                    puts $stream [format "via,%s,%.4f,%.4f,%.4f,%.4f,%d" $layer \
                        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $count]
                }
            } else {
                puts $stream [format "wire,%s,%.4f,%.4f,%.4f,%.4f,0" [[$box getTechLayer] getName] \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    # Pins of macros, pads and partitions are nodes to the solver too; their
    # metal is the cell's own, so only the cells' outlines are written.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isCore]} {
            set box [$inst getBBox]
            puts $stream [format "macro,%s,%.4f,%.4f,%.4f,%.4f,0" [$inst getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    close $stream
}
close $summary
