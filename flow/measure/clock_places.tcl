# SETTINGS
proc measure_fail {message} {
    puts stderr "measure: $message"
    exit 2
}

proc measure_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    measure_fail "$name is not set"
}

proc measure_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        measure_fail "missing or empty file: $path"
    }
    return $path
}

# DATABASE
set level [measure_env CLOCK_TABLES_LEVEL]
if {$level ni {top partition}} {
    measure_fail "CLOCK_TABLES_LEVEL is top or partition, not $level"
}
read_db [measure_file [measure_env MEASURE_DB]]
set partitions [measure_env MEASURE_PART_PATHS]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set records {}

proc record {args} {
    lappend ::records [join $args \t]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
    return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

# NAMES FROM THE TIMING TABLES
# A partition's names are those under an instance of MEASURE_PART_PATHS,
# taken without that prefix, since the partition's database holds one copy.
proc level_name {name} {
    set slash [string first / $name]
    if {$slash < 0} {
        return [expr {$::level eq "top" ? $name : ""}]
    }
    if {$::level ne "partition" || [lsearch -exact $::partitions [string range $name 0 $slash-1]] < 0} {
        return ""
    }
    return [string range $name $slash+1 end]
}

set wanted_insts {}
set wanted_nets {}
foreach table [measure_env CLOCK_TABLES_TIMING] {
    set stream [open [measure_file $table]]
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            gate {
                set names [list [lindex $fields 2]]
            }
            path {
                set names [list [lindex $fields 1] [lindex $fields 3]]
                foreach net [split [lindex $fields 14] " "] {
                    set name [level_name $net]
                    if {$name ne ""} {
                        dict set wanted_nets $name 1
                    }
                }
            }
            default {
                continue
            }
        }
        foreach name $names {
            set name [level_name $name]
            if {$name ne ""} {
                dict set wanted_insts $name 1
            }
        }
    }
    close $stream
}
if {[dict size $wanted_insts] == 0} {
    measure_fail "no gate of the timing tables lies in the $level level"
}

# The database keeps the escapes of bus brackets, the timer's names do not.
set insts {}
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}

record level $level
record db [measure_env MEASURE_DB]
record die {*}[box [$block getDieArea]]

# PARTITION OUTLINES
# Their placement, and one pin seen from both sides, so that the tables can
# carry a partition's places into the chip's frame and check the result.
set pin_name [measure_env CLOCK_TABLES_PARTITION_PIN clk]
if {$level eq "top"} {
    foreach path $partitions {
        if {![dict exists $insts $path]} {
            measure_fail "no partition instance $path in the database"
        }
        set inst [dict get $insts $path]
        set master [$inst getMaster]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || $iterm eq ""} {
            measure_fail "no pin $pin_name on $path"
        }
        record partition $path [$master getName] [$inst getOrient] {*}[box [$inst getBBox]] \
            [microns [$master getWidth]] [microns [$master getHeight]] {*}[box [$iterm getBBox]]
    }
} else {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        measure_fail "no port $pin_name on [$block getName]"
    }
    record pin $pin_name {*}[box [$bterm getBBox]]
}

# GATES AND REGISTERS
foreach name [lsort [dict keys $wanted_insts]] {
    if {![dict exists $insts $name]} {
        measure_fail "no instance $name in the database"
    }
    set inst [dict get $insts $name]
    set bbox [$inst getBBox]
    record inst $name [[$inst getMaster] getName] [$inst getOrient] \
        [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]] [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]]
}

# ROUTED LENGTH OF THE ENABLE NETS
foreach name [lsort [dict keys $wanted_nets]] {
    if {![dict exists $nets $name]} {
        measure_fail "no net $name in the database"
    }
    set wire [[dict get $nets $name] getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        measure_fail "net $name has no routed wire"
    }
    set length [$wire getLength]
    if {![string is wideinteger -strict $length] || $length <= 0} {
        measure_fail "routed length of $name cannot be read: '$length'"
    }
    record net $name [microns $length]
}

set stream [open [measure_env CLOCK_TABLES_DATA] w]
puts $stream [join $records \n]
close $stream
puts "[dict size $wanted_insts] instances and [dict size $wanted_nets] nets of the $level level"
