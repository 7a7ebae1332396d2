# PARTITION
CORR_SRAMS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
# CORR_SOURCE may name another tree of the RTL, such as a snapshot of a commit.
CORR_SOURCE ?= $(PROJECT_ROOT)
CORR_RTL ?= $(addprefix $(CORR_SOURCE)/,$(shell python3 $(CORR_SOURCE)/scripts/design_files.py $(CORR_SOURCE)/designs/ddt_corr.json))
CLOCK_GATE ?= sg13g2_slgcp_1
CORR_SDC ?= $(PROJECT_ROOT)/constraints/ddt_corr_func.sdc
CORR_CONFIG = $(PROJECT_ROOT)/flow/ddt_corr/config.mk
CORR_BUILD ?= $(BUILD)/ddt_corr
CORR_NETLIST = $(CORR_BUILD)/ddt_corr_synth.v
CORR_ORFS = $(CORR_BUILD)/orfs
CORR_RESULTS = $(CORR_ORFS)/results/ihp-sg13g2/ddt_corr/base

$(CORR_NETLIST): $(CORR_RTL) $(CORR_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(CORR_BUILD)/synth
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl -top ddt_corr -files "$(CORR_RTL)" \
		-libs "$(SLOW_CELLS) $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)" \
		-lef $(TECH_LEF) -sdc $(CORR_SDC) -out $@ -threads $(THREADS) -reports $(CORR_BUILD)/synth \
		-clock_gate $(CLOCK_GATE) > $(CORR_BUILD)/synth/synth.log 2>&1 \
		|| { tail -40 $(CORR_BUILD)/synth/synth.log; rm -f $@; exit 1; }
	tail -5 $(CORR_BUILD)/synth/synth.log

# The flow takes the netlist as its synthesis result; -o keeps make from
# running its own synthesis. Since -o also hides a new netlist from the later
# stages, a new netlist or new settings clear the flow's folder first.
CORR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CORR_CONFIG) \
	PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(CORR_ORFS) \
	SYNTH_NETLIST_FILES=$(CORR_NETLIST) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(CORR_RESULTS)/1_2_yosys.v -o $(CORR_RESULTS)/1_2_yosys.sdc

CORR_HOOKS = $(filter-out %/views.tcl %/abstract.tcl %/write_stage_def.tcl,$(wildcard $(PROJECT_ROOT)/flow/ddt_corr/*.tcl))

$(CORR_RESULTS)/1_2_yosys.v: $(CORR_NETLIST) $(CORR_CONFIG) $(CORR_HOOKS)
	rm -rf $(CORR_ORFS)
	mkdir -p $(CORR_RESULTS)
	cp $(CORR_NETLIST) $@
	cp $(CORR_SDC) $(CORR_RESULTS)/1_2_yosys.sdc

WRITE_STAGE_DEF = $(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/write_stage_def.tcl

.PHONY: corr-synth corr-floorplan corr-place corr-cts corr-views
corr-synth: $(CORR_NETLIST)

corr-floorplan: $(CORR_RESULTS)/1_2_yosys.v
	$(CORR_FLOW) floorplan
	STAGE_DB=$(CORR_RESULTS)/2_floorplan.odb STAGE_DEF=$(CORR_BUILD)/ddt_corr_floorplan.def $(WRITE_STAGE_DEF)

corr-place: corr-floorplan
	$(CORR_FLOW) place
	STAGE_DB=$(CORR_RESULTS)/3_place.odb STAGE_DEF=$(CORR_BUILD)/ddt_corr_placed.def $(WRITE_STAGE_DEF)

corr-cts: corr-place
	$(CORR_FLOW) cts

# VIEWS FOR THE TOP
# Each corner's timing model is written in a laypnr session of its own, from
# the partition's constraints without driving cells. CORR_VIEW_STAGE names the
# database (4_cts until the partition routes, then the routed one with its
# SPEF in CORR_VIEW_SPEF).
CORR_VIEWS = $(CORR_BUILD)/views
CORR_VIEW_STAGE ?= 4_cts
CORR_VIEW_SPEF ?=
CORR_VIEW_DB = $(CORR_RESULTS)/$(CORR_VIEW_STAGE).odb
CORR_VIEW_TREE = $(if $(filter 1_% 2_% 3_%,$(CORR_VIEW_STAGE)),0,1)
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C

define CORR_VIEW
	VIEW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lib/$(name)_$(SRAM_CORNER_$(1)).lib)" \
		VIEW_DB=$(CORR_VIEW_DB) VIEW_SDC=$(CORR_VIEWS)/ddt_corr_views.sdc VIEW_TREE_BUILT=$(CORR_VIEW_TREE) \
		VIEW_SPEF="$(CORR_VIEW_SPEF)" PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ddt_corr \
		VIEW_LIBRARY=ddt_corr_$(1) VIEW_LIB_FILE=$(CORR_VIEWS)/ddt_corr_$(1).lib \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/views.tcl \
		> $(CORR_VIEWS)/ddt_corr_$(1).log 2>&1 || { tail -20 $(CORR_VIEWS)/ddt_corr_$(1).log; exit 1; }
	grep '^worst slack' $(CORR_VIEWS)/ddt_corr_$(1).log | sed 's/^/$(1): /'
endef

corr-views: corr-cts
	mkdir -p $(CORR_VIEWS)
	grep -v '^ *set_driving_cell' $(CORR_SDC) > $(CORR_VIEWS)/ddt_corr_views.sdc
	VIEW_DB=$(CORR_VIEW_DB) VIEW_LEF_FILE=$(CORR_VIEWS)/ddt_corr.lef \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/abstract.tcl \
		> $(CORR_VIEWS)/ddt_corr_lef.log 2>&1 || { tail -20 $(CORR_VIEWS)/ddt_corr_lef.log; exit 1; }
	$(call CORR_VIEW,slow)
	$(call CORR_VIEW,typ)
	$(call CORR_VIEW,fast)
