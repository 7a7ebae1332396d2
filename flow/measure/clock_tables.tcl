source [file join [file dirname [info script]] load.tcl]

# The tables are layout figures only: a level without wire parasitics or a
# net without them stops the run here.
if {[llength $measure_misses] > 0} {
    measure_fail [join $measure_misses "; "]
}

set data_file [file rootname $measure_report].tsv
set clock_pin [measure_env MEASURE_GATE_CLOCK_PIN CLK]
set enable_pin [measure_env MEASURE_GATE_ENABLE_PIN GATE]
set enable_registers [measure_env CLOCK_TABLES_ENABLE_REGISTERS]
set records {}

proc record {args} {
    lappend ::records [join $args \t]
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        measure_fail "$what cannot be read: '$value'"
    }
    return [format %.4f $value]
}

proc seconds {value what} {
    if {![string is double -strict $value]} {
        measure_fail "$what cannot be read: '$value'"
    }
    return [number [expr {$value * 1e9}] $what]
}

proc names {objects} {
    set result {}
    foreach object $objects {
        lappend result [get_full_name $object]
    }
    return $result
}

record corner $measure_corner
record period [number [measure_env MEASURE_PERIOD] period]
record parasitics $measure_parasitics
if {$measure_kind eq "flat"} {
    record spef top [measure_env MEASURE_TOP_SPEF]
    record spef partition [measure_env MEASURE_PART_SPEF]
} else {
    record spef level [measure_env MEASURE_SPEF]
}

# GATES BY KIND
# Every pattern must match exactly its count from the RTL, so that a gate
# lost or renamed in the layout stops the tables.
proc gate_cells {pattern expected kind} {
    set cells [get_cells -quiet -filter "is_hierarchical == false" $pattern]
    if {[llength $cells] != $expected} {
        measure_fail "$kind gates: [llength $cells] match $pattern, $expected expected"
    }
    return [lsort [names $cells]]
}

set entries [gate_cells [measure_env MEASURE_ENTRY_GATES] [measure_env MEASURE_ENTRY_COUNT] partition-entry]
set regional [gate_cells [measure_env MEASURE_REGIONAL_GATES] [measure_env MEASURE_REGIONAL_COUNT] regional]
set engines [gate_cells [measure_env MEASURE_ENGINE_GATES] [measure_env MEASURE_ENGINE_COUNT] engine]
set gates {}
foreach name $regional {
    dict set gates $name [expr {[lsearch -exact $entries $name] >= 0 ? "entry" : "regional"}]
}
foreach name $entries {
    if {![dict exists $gates $name]} {
        measure_fail "partition-entry gate $name is not among the regional gates"
    }
}
foreach name $engines {
    dict set gates $name engine
}

proc gate_pin {cell name} {
    set pin [get_pins -quiet $cell/$name]
    if {$pin eq ""} {
        measure_fail "no pin $name on $cell"
    }
    return $pin
}

# TRUNK ARRIVAL
# Late and early arrival of the rising edge at each gate's clock pin.
dict for {name kind} $gates {
    set pin [gate_pin $name $clock_pin]
    record gate $kind $name [number [get_property $pin arrival_max_rise] "late arrival at $name"] \
        [number [get_property $pin arrival_min_rise] "early arrival at $name"]
}

# ENABLE PATHS
# Each start of an enable's fan-in is timed on its own. The gate-enable
# register is the one start that matches CLOCK_TABLES_ENABLE_REGISTERS; any
# other start, such as the reset that forces an engine gate open, is listed
# beside it.
proc start_role {pin} {
    if {[get_property $pin is_port]} {
        return [list other [get_full_name $pin]]
    }
    set cell [get_full_name [get_property $pin instance]]
    foreach pattern $::enable_registers {
        if {[string match $pattern $cell]} {
            return [list enable $cell]
        }
    }
    return [list other $cell]
}

proc path_record {gate role start start_pin side path_end} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set what "$check path from $start to $gate"
    set launch ""
    if {![get_property $start_pin is_port]} {
        set launch [number [get_property $start_pin arrival_${side}_rise] "launch clock of $what"]
    }
    set cells {}
    set nets {}
    set pins {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        lappend pins [get_full_name $pin]
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_property $pin instance]]
            if {$cell ne $start && $cell ne $gate && [lsearch -exact $cells $cell] < 0} {
                lappend cells $cell
            }
        }
        foreach net [names [get_nets -quiet -of_objects $pin]] {
            if {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    if {[lindex $pins end] ne "$gate/$::enable_pin" || [llength $nets] == 0} {
        measure_fail "$what does not end at the gate's enable"
    }
    record path $gate $role $start $check \
        [number [get_property $path_end slack] "slack of $what"] \
        [number [get_property $path_end arrival] "arrival of $what"] \
        [number [get_property $path_end required] "required time of $what"] \
        $launch \
        [seconds [$path_end target_clk_time] "capture edge of $what"] \
        [seconds [$path_end target_clk_delay] "capture clock of $what"] \
        [seconds [$path_end margin] "library check of $what"] \
        [seconds [$path_end check_crpr] "pessimism removal of $what"] \
        [llength $cells] [join $nets " "] [join $pins " "]
}

dict for {gate kind} $gates {
    set enable [gate_pin $gate $enable_pin]
    set starts [get_fanin -to $enable -startpoints_only -flat]
    set enable_count 0
    foreach start_pin $starts {
        lassign [start_role $start_pin] role start
        if {$role eq "enable"} {
            incr enable_count
        }
        foreach side {max min} {
            set path_end [find_timing_paths -from $start_pin -to $enable -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            if {$path_end eq ""} {
                if {$role eq "enable"} {
                    measure_fail "no timed $side path from the gate-enable register $start to $gate"
                }
                record untimed $gate $start [expr {$side eq "max" ? "setup" : "hold"}]
                continue
            }
            path_record $gate $role $start $start_pin $side $path_end
        }
    }
    if {$enable_count != 1} {
        measure_fail "$gate: $enable_count starts of its enable match '$enable_registers', one expected ([join [names $starts] {, }])"
    }
}

set stream [open $data_file w]
puts $stream [join $records \n]
close $stream

note ""
note "[dict size $gates] gates: [llength $entries] partition entries, [expr {[llength $regional] - [llength $entries]}] other regional, [llength $engines] engine"
note "tables written to $data_file"
measure_finish
