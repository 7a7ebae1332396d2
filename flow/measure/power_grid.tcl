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

# SUPPLY PINS OF HARDENED BLOCKS
# A block whose abstract also carries supply pins on low metal at its edges
# takes a copy whose supply pins are those that the top's grid feeds
# (flow/measure/supply_lef.py). The analysis gives each instance one node at
# the centre of its lowest pin layer, which for pins on Metal1 at the edges
# lies in the middle of the block, joined to the grid only through the
# analysis' own model of the pins.
set supply_swaps {}
if {[info exists ::env(MEASURE_BLOCK_SUPPLY_LEF)]} {
    foreach {master lef} $::env(MEASURE_BLOCK_SUPPLY_LEF) {
        read_lef [grid_file $lef]
        set supply_master [[ord::get_db] findMaster ${master}_supply]
        if {$supply_master eq "NULL"} {
            grid_fail "no ${master}_supply in $lef"
        }
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            if {![$inst swapMaster $supply_master]} {
                grid_fail "[$inst getName] does not take ${master}_supply"
            }
            incr count
        }
        if {$count == 0} {
            grid_fail "no instance of $master for its supply pins"
        }
        lappend supply_swaps "$master fed at the supply pins of $lef x $count"
    }
}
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
            if {[[$inst getMaster] getName] in [list $master ${master}_supply]} {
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
# At the chip each rail is fed at its own bond pads: those of the supply pad
# cells that MEASURE_SUPPLY_PADS names for the net (pairs of net and cell).
# The pad cells' rail pins are part of the solved grid, so the pad ring
# between those pads and the core grid's straps is in the figure. A
# partition is fed from the top's TopMetal2 stripes, which cross each of its
# top-layer supply straps every MEASURE_FEED_PITCH microns.
proc touches {first second} {
    return [expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax]
                  && [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}]
}

proc pad_sources {net bond_pads} {
    set masters {}
    foreach {net_name master} [grid_env MEASURE_SUPPLY_PADS] {
        if {$net_name eq [$net getName]} {
            lappend masters $master
        }
    }
    if {[llength $masters] == 0} {
        grid_fail "MEASURE_SUPPLY_PADS names no pad cell for [$net getName]"
    }
    set sources {}
    foreach inst [[$net getBlock] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0 || ![$inst isPlaced]} {
            continue
        }
        set touching {}
        foreach bond $bond_pads {
            if {[touches [$inst getBBox] [$bond getBBox]]} {
                lappend touching $bond
            }
        }
        if {[llength $touching] != 1} {
            grid_fail "[$inst getName] touches [llength $touching] bond pads, not one"
        }
        set box [[lindex $touching 0] getBBox]
        lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {min([$box getDX], [$box getDY])}]]
    }
    if {[llength $sources] == 0} {
        grid_fail "no placed $masters for [$net getName]"
    }
    return $sources
}

# Each source must lie whole on one bond pad whose pin is on the net, with
# metal of the grid's top layer under it, and every bond pad of the net must
# have a source. The solver moves a source that misses the top layer to the
# nearest node of that layer without a word.
proc check_pad_sources {net sources bond_pads layer} {
    set fed {}
    foreach source $sources {
        lassign $source x y size
        set half [expr {$size / 2}]
        set square [odb::new_Rect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        set place [format "(%.3f, %.3f)" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
        set under {}
        foreach bond $bond_pads {
            if {[[[$bond getBBox] getBox] contains $square]} {
                lappend under $bond
            }
        }
        if {[llength $under] != 1} {
            grid_fail "the source of [$net getName] at $place lies on [llength $under] bond pads, not one"
        }
        set bond [lindex $under 0]
        set nets {}
        set covered 0
        foreach iterm [$bond getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            lappend nets [[$iterm getNet] getName]
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry shape_layer shape
                if {$shape_layer eq $layer && [$shape contains $square]} {
                    set covered 1
                }
            }
        }
        if {[lsearch -exact $nets [$net getName]] < 0} {
            grid_fail "the source of [$net getName] at $place lies on [$bond getName], a bond pad of [join $nets {, }]"
        }
        if {!$covered} {
            grid_fail "the source of [$net getName] at $place has no [$layer getName] of [$bond getName] under it"
        }
        if {[dict exists $fed [$bond getName]]} {
            grid_fail "[$bond getName] has two sources of [$net getName]"
        }
        dict set fed [$bond getName] 1
    }
    set unfed {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $bond_pads $inst] >= 0 && ![dict exists $fed [$inst getName]]} {
            lappend unfed [$inst getName]
        }
    }
    if {[llength $unfed] > 0} {
        grid_fail "bond pads of [$net getName] without a source: [join $unfed {, }]"
    }
    return [dict keys $fed]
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

# The solver takes its sources on the highest layer of the net's grid and
# pins. Only the pins of macros, pads and partitions reach above Metal1.
proc grid_top_layer {net} {
    set top NULL
    set level 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $level} {
                set top [$box getTechLayer]
                set level [$top getRoutingLevel]
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isCore]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            set layer [lindex $geometry 0]
            if {[$layer getRoutingLevel] > $level} {
                set top $layer
                set level [$layer getRoutingLevel]
            }
        }
    }
    return $top
}

# ANALYSIS
set feed [grid_env MEASURE_FEED]
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER"} {
        lappend bond_pads $inst
    }
}
set summary [open $out/summary.txt w]
puts $summary "design [$block getName]"
puts $summary "activity $activity"
puts $summary "total_power $total W"
puts $summary "pad_power $pad_total W of $pad_count pad cells, not drawn from the core nets"
foreach entry $supply_swaps {
    puts $summary "block_supply $entry"
}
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
    set fed {}
    if {$feed eq "pads"} {
        set sources [pad_sources $net $bond_pads]
        set layer [grid_top_layer $net]
        set fed [check_pad_sources $net $sources $bond_pads $layer]
        puts $summary "feed $net_name at [llength $fed] bond pads on [$layer getName]: [join [lsort $fed] { }]"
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

    # FED BOND PADS
    # The solver joins the shapes of a pin through a milliohm, so a fed bond
    # pad reads a few microvolts off its source.
    if {$feed eq "pads"} {
        set stream [open $out/$net_name.voltage.csv]
        gets $stream
        set fed_worst 0
        set fed_seen 0
        while {[gets $stream line] >= 0} {
            lassign [split $line ,] inst_name pin layer_name x y voltage
            if {[lsearch -exact $fed $inst_name] < 0} {
                continue
            }
            if {![string is double -strict $voltage]} {
                grid_fail "cannot read the line $line of $out/$net_name.voltage.csv"
            }
            set fed_worst [expr {max($fed_worst, abs($volts - $voltage))}]
            incr fed_seen
        }
        close $stream
        if {$fed_seen != [llength $fed]} {
            grid_fail "$out/$net_name.voltage.csv holds $fed_seen of the [llength $fed] fed bond pads"
        }
        puts $summary [format "fed %s bond pads within %.3f mV of the supply" $net_name [expr {1000 * $fed_worst}]]
    }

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
