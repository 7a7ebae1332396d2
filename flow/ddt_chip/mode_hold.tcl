# HOLD OF ONE MODE BEHIND THE TREE
# The flow's own repairs time both corners at once and are held to setup
# (config.mk). Scan shift puts every register on the core clock, where the
# ADC-side registers sit behind the test clock selects and the input pads'
# data pins keep their hold checks, so shift hold is repaired in a session
# of its own with the shift constraints. Two more passes repair functional
# hold at the fast corner and then at the slow corner, each alone, so that
# the packet-out clocks' latencies of the two corners are not mixed.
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

# EXTRA MARGINS
# Two kinds of path came out worse on the routed top than this estimate
# gave, so they are repaired to a wider margin than the rest. The scan
# inputs run from the east pads across the die (3.4 mm to the first flop of
# chain 0), and that path read +0.70 ns here and -0.21 ns routed: they are
# taken 0.4 ns earlier than the constraints give. Paths into the
# packet-out pad registers, which this pass repairs at the fast corner
# alone, missed by up to 0.08 ns at the slow one: their hold uncertainty
# is the constraints' 0.05 ns plus 0.2 ns.
estimate_parasitics -placement
foreach port [get_ports -quiet {scan_in[*]}] {
  set path [find_timing_paths -path_delay min -from $port]
  if { $path eq "" } {
    continue
  }
  set delay [get_property [lindex [get_property $path points] 0] arrival]
  set_input_delay -min [expr { $delay - 0.4 }] -clock clk_core $port
}
foreach clock [get_clocks -quiet clk_pkt_out_q] {
  set_clock_uncertainty -hold 0.25 -from [all_clocks] -to $clock
}

report_worst_slack -min
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# The repair after global routing times the functional mode alone and sizes
# every cell for area, which took the scan inputs' delay cells down to
# buf_1 and lost 2.8 ns of shift hold. The cells added here keep their size.
set kept 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 985 "$kept hold cells kept from later sizing"
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(HOLD_DB_OUT)
