# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again with the
# tree built before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(CHIP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
