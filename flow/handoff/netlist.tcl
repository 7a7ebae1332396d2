read_db $::env(HANDOFF_DB)

# DATABASE CHECK
# The DEF written here is compared with the one that sign-off read.
write_def $::env(HANDOFF_DEF)

# NETLISTS
# The netlist with supplies holds every instance, for LVS. The logic
# netlist leaves out fill, decap, antenna, pad filler and bond pad cells.
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in $physical_types || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
