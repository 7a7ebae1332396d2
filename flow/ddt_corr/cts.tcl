# PORT BUDGETS AFTER THE TREE
# The constraints count port delays from the mean clock arrival, which exists
# only once the tree is built, so they are read again before timing repair.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
