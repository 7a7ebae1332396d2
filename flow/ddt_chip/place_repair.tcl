# PLACEMENT TIMING REPAIR
# The flow repairs no setup before the clock tree, so the long paths to the
# pad registers at the channel's mouths and the capture read logic are repaired
# here, with ideal clocks, and placed again. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_tns
report_wns
