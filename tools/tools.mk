# SYNTHESIS, LAYOUT AND THE FLOW THAT DRIVES THEM
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BUILD = $(PROJECT_ROOT)/build

# PARTITION
CORR_SRAMS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
CORR_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(PROJECT_ROOT)/designs/ddt_corr.json))
CLOCK_GATE ?= sg13g2_slgcp_1
CORR_SDC ?= $(PROJECT_ROOT)/constraints/ddt_corr_func.sdc
CORR_CONFIG = $(PROJECT_ROOT)/flow/ddt_corr/config.mk
CORR_BUILD = $(BUILD)/ddt_corr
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
# running its own synthesis.
CORR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CORR_CONFIG) \
	PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(CORR_ORFS) \
	SYNTH_NETLIST_FILES=$(CORR_NETLIST) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(CORR_RESULTS)/1_2_yosys.v -o $(CORR_RESULTS)/1_2_yosys.sdc

$(CORR_RESULTS)/1_2_yosys.v: $(CORR_NETLIST)
	mkdir -p $(CORR_RESULTS)
	cp $(CORR_NETLIST) $@
	cp $(CORR_SDC) $(CORR_RESULTS)/1_2_yosys.sdc

WRITE_STAGE_DEF = $(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/write_stage_def.tcl

.PHONY: corr-synth corr-floorplan corr-place corr-cts
corr-synth: $(CORR_NETLIST)

corr-floorplan: $(CORR_RESULTS)/1_2_yosys.v
	$(CORR_FLOW) floorplan
	STAGE_DB=$(CORR_RESULTS)/2_floorplan.odb STAGE_DEF=$(CORR_BUILD)/ddt_corr_floorplan.def $(WRITE_STAGE_DEF)

corr-place: corr-floorplan
	$(CORR_FLOW) place
	STAGE_DB=$(CORR_RESULTS)/3_place.odb STAGE_DEF=$(CORR_BUILD)/ddt_corr_placed.def $(WRITE_STAGE_DEF)

corr-cts: corr-place
	$(CORR_FLOW) cts
