read_db $::env(NETLIST_DB)

# PHYSICAL-ONLY CELLS
# Fill, tap, end-cap, antenna and cover cells (the bond pads) carry no logic,
# so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        set type [$master getType]
        if {$signals == 0 || [string match ENDCAP* $type] || [string match COVER* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
puts "physical-only masters: [llength $physical]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
