source [file join [file dirname [info script]] load.tcl]

set period [measure_env MEASURE_PERIOD]
set target_corner [measure_env MEASURE_TARGET_CORNER slow]
set judged [expr {$measure_corner eq $target_corner}]
set insertion_max [measure_env MEASURE_INSERTION_MAX]
set partition_skew_max [measure_env MEASURE_PARTITION_SKEW_MAX]
set core_skew_max [measure_env MEASURE_CORE_SKEW_MAX]
set entry_spread_max [measure_env MEASURE_ENTRY_SPREAD_MAX]
set core_clock [measure_env MEASURE_CLOCK clk_core]

note "clock targets judged at the $target_corner corner[expr {$judged ? "" : "; figures only here"}]"

# MACRO CLOCK PINS
# Memories are registers to the timer but are not flops of the clock targets.
set macro_pins {}
foreach lib_cell [get_lib_cells -quiet */*] {
    if {![get_property $lib_cell is_memory]} {
        continue
    }
    set name [get_name $lib_cell]
    foreach cell [get_cells -quiet -hier -filter "ref_name == $name" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            dict set macro_pins [get_full_name $pin] 1
        }
    }
}

# FLOP CLOCK PINS BY GROUP
# Partitions are the instances in MEASURE_PART_PATHS (flat), or the whole
# design when a partition's own database is measured.
set partitions [expr {$measure_kind eq "flat" ? $::env(MEASURE_PART_PATHS) : [list $measure_design]}]
foreach group [concat $partitions top] {
    set count($group) 0
}
set core_count 0
set other_domains {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macro_pins $name]} {
        continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {$clocks ne [list $core_clock]} {
        if {$clocks eq ""} {
            incr unclocked
        } else {
            dict incr other_domains [join [lsort $clocks] +]
        }
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
        measure_fail "no clock arrival at $name"
    }
    if {$measure_kind eq "flat"} {
        set group top
        set prefix [lindex [split $name /] 0]
        if {[lsearch -exact $partitions $prefix] >= 0 && [string first / $name] > 0} {
            set group $prefix
        }
    } else {
        set group $measure_design
    }
    incr count($group)
    incr core_count
    if {$count($group) == 1} {
        set lowest($group) $late
        set highest($group) $late
        set highest_pin($group) $name
        set lowest_pin($group) $name
    } else {
        if {$late < $lowest($group)} {
            set lowest($group) $late
            set lowest_pin($group) $name
        }
        if {$late > $highest($group)} {
            set highest($group) $late
            set highest_pin($group) $name
        }
    }
}
if {$core_count == 0} {
    measure_fail "no flop is clocked by $core_clock alone"
}

note ""
note "flops on $core_clock: $core_count"
dict for {domain number} $other_domains {
    note "flops on $domain, left out: $number"
}
if {$unclocked > 0} {
    note "flops without a clock, left out: $unclocked"
}

# INSERTION AND SKEW
# Arrivals are the late ones (5% derate), from the clock port through the pad
# for the chip, or from the partition's clock port for a partition alone.
# Skew is the spread of these arrivals over every flop of the group.
note ""
note [format "%-10s %7s %8s %8s %8s  %-60s %s" group flops "min(ns)" "max(ns)" "skew" "earliest flop" "latest flop"]
foreach group [concat $partitions top] {
    if {$count($group) == 0} {
        if {$group ne "top"} {
            measure_fail "no flop on $core_clock in partition $group"
        }
        continue
    }
    set skew($group) [expr {$highest($group) - $lowest($group)}]
    note [format "%-10s %7d %8.3f %8.3f %8.3f  %-60s %s" $group $count($group) $lowest($group) $highest($group) $skew($group) \
        $lowest_pin($group) $highest_pin($group)]
}

foreach group $partitions {
    if {$judged && $skew($group) > $partition_skew_max} {
        miss "skew in $group [fmt $skew($group)] ns over $partition_skew_max ns"
    }
}

if {$measure_kind eq "flat"} {
    set core_low Inf
    set core_high -Inf
    foreach group [concat $partitions top] {
        if {$count($group) == 0} {
            continue
        }
        set core_low [expr {min($core_low, $lowest($group))}]
        set core_high [expr {max($core_high, $highest($group))}]
    }
    set core_skew [expr {$core_high - $core_low}]
    note "insertion, clock pad to latest flop: [fmt $core_high] ns"
    note "skew across the core domain: [fmt $core_skew] ns"
    if {$judged && $core_high > $insertion_max} {
        miss "insertion [fmt $core_high] ns over $insertion_max ns"
    }
    if {$judged && $core_skew > $core_skew_max} {
        miss "core-domain skew [fmt $core_skew] ns over $core_skew_max ns"
    }
} else {
    note "insertion and core-domain skew are chip figures: not judged on a partition alone"
}

# GATES
proc gate_cells {pattern expected kind} {
    if {$expected == 0} {
        return {}
    }
    set cells [get_cells -quiet -filter "is_hierarchical == false" $pattern]
    if {[llength $cells] != $expected} {
        measure_fail "$kind gates: [llength $cells] match $pattern, $expected expected"
    }
    return $cells
}

proc gate_pin {cell name} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin eq ""} {
        measure_fail "no pin $name on [get_full_name $cell]"
    }
    return $pin
}

# Trunk arrival at the regional gates
set regional [gate_cells [measure_env MEASURE_REGIONAL_GATES -] [measure_env MEASURE_REGIONAL_COUNT] regional]
set entry [gate_cells [measure_env MEASURE_ENTRY_GATES -] [measure_env MEASURE_ENTRY_COUNT] partition-entry]
set engine [gate_cells [measure_env MEASURE_ENGINE_GATES] [measure_env MEASURE_ENGINE_COUNT] engine]
set clock_pin [measure_env MEASURE_GATE_CLOCK_PIN CLK]
set enable_pin [measure_env MEASURE_GATE_ENABLE_PIN GATE]

if {[llength $entry] > 0} {
    set entry_low Inf
    set entry_high -Inf
    foreach cell $entry {
        set arrival [get_property [gate_pin $cell $clock_pin] arrival_max_rise]
        set entry_low [expr {min($entry_low, $arrival)}]
        set entry_high [expr {max($entry_high, $arrival)}]
    }
    set spread [expr {$entry_high - $entry_low}]
    note ""
    note "trunk arrival at the partition-entry gates: [fmt $entry_low] to [fmt $entry_high] ns, spread [fmt $spread] ns"
    if {$judged && $spread > $entry_spread_max} {
        miss "partition-entry spread [fmt $spread] ns over $entry_spread_max ns"
    }
}

# Enable paths
# Each gate's enable must meet one cycle: the setup check's capture edge is
# one period after launch (no multicycle), and setup and hold slacks are not
# negative at this corner.
note ""
note [format "%-40s %7s %8s %8s %8s  %-40s %s" gate "clock" "setup" "capture" "hold" "setup startpoint" "hold startpoint"]
foreach cell [concat $regional $engine] {
    set name [get_full_name $cell]
    set arrival [get_property [gate_pin $cell $clock_pin] arrival_max_rise]
    set enable [gate_pin $cell $enable_pin]
    set setup_end [find_timing_paths -to $enable -path_delay max]
    set hold_end [find_timing_paths -to $enable -path_delay min]
    if {$setup_end eq "" || $hold_end eq ""} {
        miss "$name: enable path not timed"
        continue
    }
    set setup [get_property $setup_end slack]
    set hold [get_property $hold_end slack]
    set capture [expr {[$setup_end target_clk_time] * 1e9}]
    set setup_start [get_full_name [get_property $setup_end startpoint]]
    set hold_start [get_full_name [get_property $hold_end startpoint]]
    note [format "%-40s %7.3f %8.3f %8.3f %8.3f  %-40s %s" $name $arrival $setup $capture $hold $setup_start $hold_start]
    if {$capture > $period + 0.001} {
        miss "$name: enable captured [fmt $capture] ns after launch, more than one cycle"
    }
    if {$setup < 0} {
        miss "$name: enable setup slack [fmt $setup] ns"
    }
    if {$hold < 0} {
        miss "$name: enable hold slack [fmt $hold] ns"
    }
}

measure_finish
