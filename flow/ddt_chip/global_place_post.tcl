# The chains are stitched first, so that the enable registers' scan outputs
# go behind the same buffers as their other loads.
source $::env(CHIP_FLOW_DIR)/scan_stitch.tcl
source $::env(CHIP_FLOW_DIR)/enables.tcl
source $::env(CHIP_FLOW_DIR)/pad_registers.tcl
source $::env(CHIP_FLOW_DIR)/clock_gates.tcl
