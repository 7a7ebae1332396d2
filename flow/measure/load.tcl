# SETTINGS AND REPORT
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

set measure_lines {}
set measure_misses {}

proc note {text} {
    lappend ::measure_lines $text
}

proc miss {text} {
    lappend ::measure_misses $text
    lappend ::measure_lines "MISS: $text"
}

proc fmt {value} {
    return [format %.3f $value]
}

proc measure_finish {} {
    note ""
    if {[llength $::measure_misses] == 0} {
        note PASS
    } else {
        note "FAIL: [llength $::measure_misses] missed"
    }
    set stream [open $::measure_report w]
    puts $stream [join $::measure_lines \n]
    close $stream
    puts [join $::measure_lines \n]
    exit [expr {[llength $::measure_misses] == 0 ? 0 : 1}]
}

set measure_corner [measure_env MEASURE_CORNER]
set measure_report [measure_env MEASURE_REPORT]
file mkdir [file dirname $measure_report]

# LIBRARIES OF ONE CORNER
# One corner a session: with several loaded, generated clocks and the
# partitions' models mix the corners.
foreach lib [measure_env MEASURE_LIBS] {
    read_liberty [measure_file $lib]
}

# DESIGN
if {[info exists ::env(MEASURE_DB)] && $::env(MEASURE_DB) ne ""} {
    set measure_kind level
    read_db [measure_file $::env(MEASURE_DB)]
} else {
    set measure_kind flat
    foreach netlist [measure_env MEASURE_NETLISTS] {
        read_verilog [measure_file $netlist]
    }
    link_design [measure_env MEASURE_TOP]

    # Cells without a timing model link as empty boxes. Only the physical
    # cells of the pad ring and the rows may, since a box in a timing path
    # would drop that path from every figure below.
    set physical [measure_env MEASURE_PHYSICAL_CELLS]
    set boxes {}
    foreach cell [get_cells -hier -filter "is_hierarchical==false" *] {
        if {[get_property $cell liberty_cell] ne "NULL"} {
            continue
        }
        set master [get_property $cell ref_name]
        set allowed 0
        foreach pattern $physical {
            if {[string match $pattern $master]} {
                set allowed 1
                break
            }
        }
        if {!$allowed} {
            dict incr boxes $master
        }
    }
    if {[dict size $boxes] > 0} {
        measure_fail "cells without a timing model: $boxes"
    }
}
set measure_design [[ord::get_db_block] getName]

# CONSTRAINTS
set ::clock_tree_built [measure_env MEASURE_TREE_BUILT 1]
read_sdc [measure_file [measure_env MEASURE_SDC]]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# A level without a SPEF takes the placement estimate, so that a database
# before routing can be measured; the report says which it was.
set measure_parasitics ""
if {$measure_kind eq "level"} {
    if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
        read_spef [measure_file $::env(MEASURE_SPEF)]
        set measure_parasitics "SPEF $::env(MEASURE_SPEF)"
    } else {
        source [measure_file [measure_env MEASURE_RC_SCRIPT]]
        estimate_parasitics -placement
        set measure_parasitics "placement estimate"
    }
} else {
    # Before routing there is no extracted SPEF, and the placement estimate
    # cannot be written out for a flat session, so a level given as none is
    # timed with cells and pin loads alone. Its figures are not layout
    # figures, and the scripts fail on them.
    set top_spef [measure_env MEASURE_TOP_SPEF]
    set partition_spef [measure_env MEASURE_PART_SPEF]
    set partitions [measure_env MEASURE_PART_PATHS]
    foreach path $partitions {
        if {[get_cells -quiet $path] eq ""} {
            measure_fail "no instance $path in $measure_design"
        }
    }
    if {$top_spef eq "none"} {
        set measure_parasitics "top: none"
    } else {
        read_spef [measure_file $top_spef]
        set measure_parasitics "top: SPEF $top_spef"
    }
    if {$partition_spef eq "none"} {
        append measure_parasitics ", partitions: none"
    } else {
        measure_file $partition_spef
        foreach path $partitions {
            read_spef -path $path $partition_spef
        }
        append measure_parasitics ", [llength $partitions] partitions: SPEF $partition_spef"
    }
}

# ANNOTATION
# Every driven net with loads must carry whole parasitics from the files
# read.
# Outputs left open (an SRAM's unused read port) have no wire to extract,
# and neither have the nets between a chip port and its pad cell, which
# lie on the bond pad outside the extracted layout; those are counted.
set measure_unannotated 0
set measure_unannotated_names {}
set measure_pad_nets 0
set pad_cells [measure_env MEASURE_PAD_CELLS -]

proc measure_pad_net {net patterns} {
    foreach pin [get_pins -quiet -of_objects $net] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                set matched 1
            }
        }
        if {!$matched} {
            return 0
        }
    }
    return 1
}

if {$measure_parasitics ne "placement estimate" && ![string match *none* $measure_parasitics]} {
    set listing [file rootname $measure_report].annotation
    report_parasitic_annotation -report_unannotated > $listing
    set stream [open $listing]
    set text [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        measure_fail "cannot read the annotation counts in $listing"
    }
    set listed [expr {$unannotated + $partial}]
    set checked 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        incr checked
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            measure_fail "cannot find the unannotated driver $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set others [llength [get_ports -quiet -of_objects $net]]
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_full_name $other] ne [get_full_name $pin]} {
                incr others
            }
        }
        if {$others == 0} {
            continue
        }
        if {[get_ports -quiet -of_objects $net] ne "" && [measure_pad_net $net $pad_cells]} {
            incr measure_pad_nets
            continue
        }
        incr measure_unannotated
        if {[llength $measure_unannotated_names] < 10} {
            lappend measure_unannotated_names $name
        }
    }
    if {$checked != $listed} {
        measure_fail "$listed unannotated drivers counted but $checked listed in $listing"
    }
}

note "design $measure_design, corner $measure_corner, $measure_kind timing"
note "parasitics: $measure_parasitics"
if {[string match *none* $measure_parasitics]} {
    miss "a level was timed without wire parasitics, so these are not layout figures"
}
if {$measure_pad_nets > 0} {
    note "port nets to pad cells without parasitics, left out: $measure_pad_nets"
}
set unannotated_max [measure_env MEASURE_UNANNOTATED_MAX 0]
if {$measure_unannotated > $unannotated_max} {
    miss "$measure_unannotated driven nets without parasitics, first: [join $measure_unannotated_names {, }]"
}
