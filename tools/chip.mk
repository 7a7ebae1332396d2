# CHIP
# The top's own RTL is the chip's file list less the files that only the
# partition reads, so that the partition is taken from its Liberty view as a
# black box. Files that both levels read are named here.
CHIP_SHARED_RTL = rtl/ddt_pkg.sv rtl/ddt_clock_gate.sv
CHIP_ALL_RTL := $(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(PROJECT_ROOT)/designs/ddt_chip.json)
CORR_ONLY_RTL := $(filter-out $(CHIP_SHARED_RTL),$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(PROJECT_ROOT)/designs/ddt_corr.json))
CHIP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out $(CORR_ONLY_RTL),$(CHIP_ALL_RTL)))
CHIP_SRAMS ?= RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CHIP_SDC ?= $(PROJECT_ROOT)/constraints/ddt_chip_func.sdc
CHIP_CONFIG = $(PROJECT_ROOT)/flow/ddt_chip/config.mk
CHIP_BUILD = $(BUILD)/ddt_chip
CHIP_NETLIST = $(CHIP_BUILD)/ddt_chip_synth.v
CHIP_ORFS = $(CHIP_BUILD)/orfs
CHIP_RESULTS = $(CHIP_ORFS)/results/ihp-sg13g2/ddt_chip/base
IO_SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Partition views: those that the partition's flow writes (corr-views), or,
# with CHIP_PARTITION=standin, a stand-in made from its placed DEF alone,
# with its outline and pins and with its port budgets as timing.
# CHIP_PARTITION_STEP= on the command line takes the views as they stand.
CHIP_PARTITION ?= views
ifeq ($(CHIP_PARTITION),standin)
CHIP_PARTITION_VIEWS = $(CHIP_BUILD)/partition
CHIP_PARTITION_STEP = $(CHIP_PARTITION_VIEWS)/ddt_corr.lef
else
CHIP_PARTITION_VIEWS = $(CORR_VIEWS)
CHIP_PARTITION_STEP = corr-views
endif
CHIP_PARTITION_LEF = $(CHIP_PARTITION_VIEWS)/ddt_corr.lef
CHIP_PARTITION_LIBS = $(foreach corner,slow typ fast,$(CHIP_PARTITION_VIEWS)/ddt_corr_$(corner).lib)

ifeq ($(CHIP_PARTITION),standin)
$(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIBS) &: $(CORR_BUILD)/ddt_corr_placed.def $(PROJECT_ROOT)/flow/ddt_chip/partition_standin.py
	mkdir -p $(CHIP_PARTITION_VIEWS)
	python3 $(PROJECT_ROOT)/flow/ddt_chip/partition_standin.py $< $(CHIP_PARTITION_VIEWS)
else
$(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIBS) &: $(CHIP_PARTITION_STEP) ;
endif

$(CHIP_NETLIST): $(CHIP_RTL) $(CHIP_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(CHIP_PARTITION_LIBS)
	mkdir -p $(CHIP_BUILD)/synth
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl -top ddt_chip -files "$(CHIP_RTL)" \
		-libs "$(SLOW_CELLS) $(IO_SLOW_CELLS) $(foreach name,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) $(CHIP_PARTITION_VIEWS)/ddt_corr_slow.lib" \
		-lef $(TECH_LEF) -sdc $(CHIP_SDC) -out $@ -threads $(THREADS) -reports $(CHIP_BUILD)/synth \
		-clock_gate $(CLOCK_GATE) > $(CHIP_BUILD)/synth/synth.log 2>&1 \
		|| { tail -40 $(CHIP_BUILD)/synth/synth.log; rm -f $@; exit 1; }
	tail -5 $(CHIP_BUILD)/synth/synth.log

# As for the partition, -o hides a new netlist from the flow's later stages,
# so a new netlist, new views or new settings clear the flow's folder first.
CHIP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHIP_CONFIG) \
	PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(CHIP_ORFS) \
	SYNTH_NETLIST_FILES=$(CHIP_NETLIST) SDC_FILE=$(CHIP_SDC) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	PARTITION_LEF=$(CHIP_PARTITION_LEF) PARTITION_SLOW_LIB=$(CHIP_PARTITION_VIEWS)/ddt_corr_slow.lib \
	PARTITION_TYP_LIB=$(CHIP_PARTITION_VIEWS)/ddt_corr_typ.lib PARTITION_FAST_LIB=$(CHIP_PARTITION_VIEWS)/ddt_corr_fast.lib \
	-o $(CHIP_RESULTS)/1_2_yosys.v -o $(CHIP_RESULTS)/1_2_yosys.sdc

CHIP_HOOKS = $(wildcard $(PROJECT_ROOT)/flow/ddt_chip/*.tcl)

$(CHIP_RESULTS)/1_2_yosys.v: $(CHIP_NETLIST) $(CHIP_CONFIG) $(CHIP_HOOKS) $(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIBS)
	rm -rf $(CHIP_ORFS)
	mkdir -p $(CHIP_RESULTS)
	cp $(CHIP_NETLIST) $@
	cp $(CHIP_SDC) $(CHIP_RESULTS)/1_2_yosys.sdc

CHIP_WRITE_DEF = $(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_chip/write_def.tcl

.PHONY: chip-views chip-synth chip-floorplan chip-place
chip-views: $(CHIP_PARTITION_STEP)

chip-synth: chip-views $(CHIP_NETLIST)

chip-floorplan: chip-views $(CHIP_RESULTS)/1_2_yosys.v
	$(CHIP_FLOW) floorplan
	STAGE_DB=$(CHIP_RESULTS)/2_floorplan.odb STAGE_DEF=$(CHIP_BUILD)/ddt_chip_floorplan.def $(CHIP_WRITE_DEF)

chip-place: chip-floorplan
	$(CHIP_FLOW) place
	STAGE_DB=$(CHIP_RESULTS)/3_place.odb STAGE_DEF=$(CHIP_BUILD)/ddt_chip_placed.def $(CHIP_WRITE_DEF)
