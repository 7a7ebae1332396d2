set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# REPEATERS
# Buffers and inverters that repair put in; synthesis's own cells and the
# port buffers are not repeaters.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])
          && ![string match _* [$inst getName]] && ![string match input* [$inst getName]]
          && ![$inst isDoNotTouch]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Loads behind a net, through repeaters, with their inversion.
proc tree_loads {net inverted} {
    upvar repeaters repeaters loads loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            set output [output_net $inst]
            if {$output ne "NULL"} { tree_loads $output [expr {$inverted ^ $flip}] }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
}

# Loads straight on the net, its repeaters and their nets removed.
proc unbuffer {net loads repeaters} {
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst [lsort -unique $repeaters] {
        set output [output_net $inst]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# The net ahead of any repeaters, with the inversion on the way.
proc net_root {net} {
    set inverted 0
    while {1} {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        set inst [$driver getInst]
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
        set net [[$inst findITerm A] getNet]
    }
    list $net $inverted
}

proc centre {items} {
    set count [llength $items]
    list [expr {[::tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}] \
        [expr {[::tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]
}

# CLOCK GATES
# Synthesis stops each gate at its fanout of 8, so an enable of many
# registers gets a row of gates (320 for the largest of each engine), and
# the tree builder then puts a buffer behind every one of them. The gates
# of one enable are joined here into one at their centre, and the tree
# behind it reaches the registers. The enable's repeaters go too, where it
# reaches every load uninverted, and repair buffers it for the loads left.
set gates_by_enable {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst isDoNotTouch]} continue
    set key [concat {*}[lmap pin {GATE CLK SCE} { net_root [[$inst findITerm $pin] getNet] }]]
    dict lappend gates_by_enable $key $inst
}

set joined 0
dict for {key gates} $gates_by_enable {
    if {[llength $gates] < 2} continue
    set items [lmap gate $gates { list $gate {*}[$gate getLocation] }]
    set kept [lindex $gates 0]
    set gated [[$kept findITerm GCLK] getNet]
    foreach gate [lrange $gates 1 end] {
        set net [[$gate findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $gate} continue
            $iterm disconnect
            $iterm connect $gated
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr joined
    }
    $kept setLocation {*}[centre $items]

    set enable [lindex $key 0]
    set repeaters {}
    set loads {}
    tree_loads $enable 0
    if {[lsearch -index 1 $loads 1] < 0} { unbuffer $enable $loads $repeaters }
}
utl::info FLW 34 "clock gates: $joined joined into another gate of their enable, [dict size $gates_by_enable] enables"

# Repeaters left without a load by the joined gates.
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} { lappend idle $inst }
    }
    if {[llength $idle] == 0} break
    foreach inst $idle {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
utl::info FLW 35 "repeaters without a load removed: $removed"

# FANOUT TREES
# test_mode and the reset from the reset register reach every clock gate or
# register, so the fanout limit of 8 asks for a tree on each. The
# placement's repair buffers the reset like a data net, at about five loads
# a buffer. Their repeaters are removed here and each net gets a tree by
# location instead: groups of at most eight loads behind a buffer at their
# centre, level by level up to the net's own driver, one size up a level.
# Repair then sizes and buffers the trees like any other net. scan_en stays
# with the repair: under its port budget, timing repair rebuilt such a tree
# larger than the repair's own.

# Groups of at most eight by halving along the longer side, in whole groups
# of eight, so that no level is left half empty.
proc tree_groups {items} {
    if {[llength $items] <= 8} { return [list $items] }
    set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
    set index [expr {([lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set groups [expr {([llength $items] + 7) / 8}]
    set half [expr {8 * (($groups + 1) / 2)}]
    concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]]] [tree_groups [lrange $sorted $half end]]
}

proc build_tree {name root_net} {
    upvar block block db db core core
    set repeaters {}
    set loads {}
    tree_loads $root_net 0
    foreach load $loads {
        if {[lindex $load 1]} {
            set iterm [lindex $load 0]
            utl::error FLW 31 "$name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the net inverted"
        }
    }
    unbuffer $root_net $loads $repeaters

    set items {}
    foreach load $loads {
        set iterm [lindex $load 0]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend items [list $iterm $x $y]
    }

    set masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
    set level 0
    set buffers 0
    while {[llength $items] > 8} {
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set next {}
        foreach group [tree_groups $items] {
            lassign [centre $group] x y
            set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
            set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
            set buffer [odb::dbInst_create $block $master "${name}_tree_${level}_$buffers"]
            set net [odb::dbNet_create $block "${name}_tree_${level}_${buffers}_net"]
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root_net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr buffers
        }
        set items $next
        incr level
    }
    utl::info FLW 30 "$name: [llength [lsort -unique $repeaters]] repeaters removed, [llength $loads] loads on a tree of $buffers buffers in $level levels"
}

set test_mode [[$block findBTerm test_mode] getNet]
build_tree test_mode $test_mode

set reset_registers {}
foreach inst [$block getInsts] {
    if {[string match reset_q* [$inst getName]] && [$inst findITerm Q] ne "NULL"} { lappend reset_registers $inst }
}
if {[llength $reset_registers] != 1} {
    utl::error FLW 32 "expected one reset register reset_q, found [llength $reset_registers]"
}
build_tree reset [[[lindex $reset_registers 0] findITerm Q] getNet]

# UNLOADED TIE CELLS
# Global placement takes out the port buffers between the scan outputs'
# tie cells and the ports, whose tie cells then drive nothing.
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
utl::info FLW 12 "unloaded tie cells removed: $removed"
