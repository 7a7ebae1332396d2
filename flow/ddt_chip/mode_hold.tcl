# HOLD OF ONE MODE BEHIND THE TREE
# The flow repairs the functional mode alone. Scan shift puts every
# register on the core clock, where the ADC-side registers sit behind the
# test clock selects and the input pads' data pins keep their hold checks,
# so shift hold is repaired in a session of its own with the shift
# constraints. A second pass repairs functional hold at the fast corner
# alone, where the packet-out clock's latency is not mixed with the slow
# corner's.
define_corners {*}$::env(HOLD_CORNERS)
foreach corner $::env(HOLD_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(HOLD_DB_OUT)
