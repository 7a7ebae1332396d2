include $(PROJECT_ROOT)/flow/ddt_corr/config.mk

# RELEASE 1.2
# The partition is laid out anew at release 1.1's outline. Its pins are
# release 1.1's, from a table of that release's final DEF
# (flow/ddt_corr/pin_table.py), since the pin placer's own choice follows
# the placement and would move them under the top's routing.
export PIN_TABLE = $(PROJECT_ROOT)/flow/ddt_corr/pins_1p1.tsv
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ddt_corr/pins_1p2.tcl

# FLOORPLAN
# The core reaches the die's north, east and west edges, where no pin
# stands, and keeps release 1.0's margin of one row at the pin edge. The
# memories move with the core's edges. Inside release 1.0's margins the
# partition routed at 64.1 to 64.3% on release 1.2's RTL, over the
# specification's 64%, as the runs record of release 1.2's utilization
# gives.
export CORE_AREA = 0 3.78 1576.80 1394.82

# SCAN SWAP
# Release 1.0's swap stays as it is, since release 1.1's layout starts from
# that release's database. Release 1.2 also removes the tie cells that the
# swap leaves without a load.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/ddt_corr/scan_swap_1p2.tcl

# PLACEMENT
# After global placement the clock gates of each enable are joined into one,
# and test_mode and the reset get trees by location.
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/ddt_corr/fanout_1p2.tcl

# CLOCK TREE
# In release 1.2's first layout the tree builder took inverters for the
# tree: 5,883 clock cells and 10 to 15 levels, against release 1.1's 2,314
# buffers, and 65.7% routed utilization. The tree keeps to buffers, as
# release 1.1's does.
# With one gate to an enable the trees behind the gates differ in depth, and
# the tree builder, left free, spent up to 0.6 ns of skew for timing. Its
# bound (CTS_SKEW_ARGS) is an option of the layout tool's own and comes with
# the tool's settings (tools/corr_1p2.mk).
CTS_SKEW_ARGS ?=
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -no_inverters $(CTS_SKEW_ARGS)

# SCAN INPUT BUFFERS
# Sign-off asks for a buffer or pad at every port; the scan inputs get theirs
# after the tree (flow/ddt_corr/cts_1p2.tcl), ahead of release 1.0's timing
# repair.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/ddt_corr/cts_1p2.tcl
