export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ddt_corr
export DESIGN_NICKNAME = ddt_corr

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/ddt_corr/ddt_corr_synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ddt_corr_func.sdc
export PARTITION_SDC = $(SDC_FILE)

# MEMORIES
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export LAG_STORE = RM_IHPSG13_2P_256x32_c2_bm_bist
export PARTITION_STORE = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(LAG_STORE).lef $(SRAM_DIR)/lef/$(PARTITION_STORE).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(LAG_STORE).gds $(SRAM_DIR)/gds/$(PARTITION_STORE).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(LAG_STORE)_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(PARTITION_STORE)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(LAG_STORE)_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/$(PARTITION_STORE)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(LAG_STORE)_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/$(PARTITION_STORE)_typ_1p20V_25C.lib

# CORNERS
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# Die and core are on the site grid (0.48 x 3.78 um); the derivation of the
# outline is in the partition budgets note.
export DIE_AREA = 0 0 1576.80 1394.82
export CORE_AREA = 4.80 3.78 1572.00 1391.04
export DONT_USE_CELLS = sg13g2_IOPad*
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/ddt_corr/scan_swap.tcl
export SCAN_EXCLUDE = reset_q*
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ddt_corr/macros.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(PROJECT_ROOT)/flow/ddt_corr/pdn.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/ddt_corr/rows.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/ddt_corr/tracks.tcl

# ROUTING LAYERS
# Metal1 holds the cells' pins and rails; signals route on Metal2 to Metal5.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/ddt_corr/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ddt_corr/pins.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/ddt_corr/cts.tcl

# GLOBAL AND DETAILED ROUTE
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/ddt_corr/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/ddt_corr/port_diodes.tcl
export OR_SEED = 1

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
