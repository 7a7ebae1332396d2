# TIMING REPAIR ROUND ON THE ROUTED ECO
# Reads the ECO's database with the extraction of each corner, repairs the
# paths short of slack through the new cells alone, places what the repair
# changed and routes the touched nets again. A round that finds nothing
# short writes the database as it read it.
source [file join [file dirname [info script]] eco_steps.tcl]
eco_read_design
set block [ord::get_db_block]
global_route -start_incremental

set new_cells [dict create]
set stream [open $::env(ECO_CELLS_IN)]
while {[gets $stream name] >= 0} {
    dict set new_cells $name 1
}
close $stream

# The extraction stands for every net that the repair leaves alone; a net
# that it changes is estimated from placement.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set locked [eco_lock $block $new_cells]
set allowed [eco_touch $block [dict keys $new_cells] [dict create]]
set before [eco_snapshot $block]
set pins_before [eco_net_pins $block [dict keys $allowed]]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 992 "ECO repair round: worst setup slack $setup, hold slack $hold"
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
    eco_repair $block $new_cells $allowed
    eco_place
    set changed [eco_changed $block $before]
    foreach name $changed {
        dict set new_cells $name 1
    }
    set touched [eco_touch $block $changed [dict create]]
    set pins_after [eco_net_pins $block [dict keys $pins_before]]
    dict for {name pins} $pins_before {
        if {![dict exists $pins_after $name] || [dict get $pins_after $name] ne $pins} {
            dict set touched $name 1
        }
    }
    eco_unlock $block $locked
    eco_route $block $touched
} else {
    utl::info FLW 993 "ECO repair round: nothing short of the margins"
    eco_unlock $block $locked
    filler_placement $::env(FILL_CELLS)
}
eco_write $block $new_cells
