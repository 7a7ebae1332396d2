# LIBRARIES OF ONE CORNER
# One corner a session: with several loaded, the fast model takes the slow
# corner's delays.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB_FILE)
