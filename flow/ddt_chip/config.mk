export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ddt_chip
export DESIGN_NICKNAME = ddt_chip

# PROJECT_ROOT comes from the make call, as for the partition.
export CHIP_FLOW_DIR = $(PROJECT_ROOT)/flow/ddt_chip
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export WORK_HOME ?= $(PROJECT_ROOT)/build/ddt_chip/orfs

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/ddt_chip/ddt_chip_synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ddt_chip_func.sdc
export CHIP_SDC = $(SDC_FILE)

# Pads are instantiated in the RTL and are never used as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# MEMORIES AND PARTITIONS
# The partition's abstract and timing views come from its own flow.
export CAPTURE_STORE = RM_IHPSG13_2P_512x16_c2_bm_bist
export FIFO_STORE = RM_IHPSG13_1P_256x64_c2_bm_bist
export PARTITION_VIEWS = $(PROJECT_ROOT)/build/ddt_corr/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/ddt_corr.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/ddt_corr_slow.lib
export PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/ddt_corr_fast.lib
export PARTITION_TYP_LIB ?= $(PARTITION_VIEWS)/ddt_corr_typ.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CAPTURE_STORE).lef $(SRAM_DIR)/lef/$(FIFO_STORE).lef \
	$(PARTITION_LEF)
export PARTITION_GDS ?= $(PARTITION_VIEWS)/ddt_corr.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CAPTURE_STORE).gds $(SRAM_DIR)/gds/$(FIFO_STORE).gds \
	$(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CAPTURE_STORE)_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(FIFO_STORE)_slow_1p08V_125C.lib $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CAPTURE_STORE)_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/$(FIFO_STORE)_fast_1p32V_m55C.lib $(PARTITION_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(CAPTURE_STORE)_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/$(FIFO_STORE)_typ_1p20V_25C.lib $(PARTITION_TYP_LIB)

# CORNERS
export CORNERS = slow fast
# Hold is repaired in sessions of one mode and corner (mode_hold.tcl) and
# by the timing ECO after routing. The flow's own repairs after the clock
# tree and after global routing time both corners in one session, where
# the generated packet-out clocks take mixed latencies: they saw -3.6 ns of
# hold at the packet-out registers and put 3.3 ns of delay cells on scan_en,
# which then missed setup at 223 registers. Their hold margin is set below
# any path's slack, so they repair setup alone.
export HOLD_SLACK_MARGIN = -100

# FLOORPLAN
# The outline is derived in the chip floorplan note: a 320 um pad ring, a
# 40 um gap for the core ring, and a core of four partitions on either side
# of the band. The core's corner lies on the site grid.
export DIE_AREA = 0 0 3934 3834
export CORE_AREA = 360 362.88 3573.60 3473.82
export FOOTPRINT_TCL = $(CHIP_FLOW_DIR)/pad.tcl
export MAKE_TRACKS = $(CHIP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(CHIP_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CHIP_FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = u_reset_ctrl.u_sync_*
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(CHIP_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL = $(CHIP_FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(CHIP_FLOW_DIR)/place_repair.tcl

# CLOCK TREE
# The trunk is placed by hand (PRE_CTS_TCL), which adds its leaf nets to
# CTS_ARGS. The liberty fanout limit of 8 binds the clock too, and CTS_ARGS
# replaces CTS_CLUSTER_SIZE, so the flags are written out.
export PRE_CTS_TCL = $(CHIP_FLOW_DIR)/clock_trunk.tcl
export CLOCK_TOP_DELAY_CELLS ?= 7
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHIP_FLOW_DIR)/cts_post.tcl

# ROUTING
# Antenna cells go beside the partitions' pins before global routing, since
# their abstract carries no antenna values.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/partition_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISH
# Plain fill cells only: the decap cells break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(CHIP_FLOW_DIR)/final_report_pre.tcl
