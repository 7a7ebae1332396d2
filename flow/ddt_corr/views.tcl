# DATABASE
# Only one corner's Liberty is loaded. With several corners in one session
# the fast view would take the slow corner's clock-to-output and hide hold
# misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# CONSTRAINTS
# These are the partition's own without driving cells, which would otherwise
# count into every arc of the model. Port budgets count from the mean
# arrival once a tree is built.
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
# The top's own tree adds the source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB_FILE)
