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
CHIP_SHIFT_SDC ?= $(PROJECT_ROOT)/constraints/ddt_chip_shift.sdc
CHIP_BASE_CONFIG = $(PROJECT_ROOT)/flow/ddt_chip/config.mk
CHIP_CONFIG ?= $(CHIP_BASE_CONFIG)
CHIP_BUILD = $(BUILD)/ddt_chip
CHIP_NETLIST = $(CHIP_BUILD)/ddt_chip_synth.v
CHIP_ORFS = $(CHIP_BUILD)/orfs
CHIP_RESULTS = $(CHIP_ORFS)/results/ihp-sg13g2/ddt_chip/base
IO_SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHIP_DIE_WIDTH = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' $(CHIP_BASE_CONFIG)))
CHIP_DIE_HEIGHT = $(word 4,$(shell sed -n 's/^export DIE_AREA = //p' $(CHIP_BASE_CONFIG)))

# Partition views: those that the partition's flow writes (corr-views), or,
# with CHIP_PARTITION=standin, a stand-in made from its placed DEF alone,
# with its outline and pins and with its port budgets as timing.
# CHIP_PARTITION_STEP= on the command line takes the views as they stand.
# CHIP_PARTITION_VIEWS=DIR on the command line takes them from DIR, such as
# a copy made by chip-views-snapshot, which the partition's flow does not
# rewrite while the top is built on it.
CHIP_PARTITION ?= views
ifeq ($(CHIP_PARTITION),standin)
CHIP_PARTITION_VIEWS ?= $(CHIP_BUILD)/partition
CHIP_PARTITION_STEP ?= $(CHIP_PARTITION_VIEWS)/ddt_corr.lef
else
CHIP_PARTITION_VIEWS ?= $(CORR_VIEWS)
CHIP_PARTITION_STEP ?= corr-views
endif
CHIP_PARTITION_LEF = $(CHIP_PARTITION_VIEWS)/ddt_corr.lef
CHIP_PARTITION_LIBS = $(foreach corner,slow typ fast,$(CHIP_PARTITION_VIEWS)/ddt_corr_$(corner).lib)
CHIP_PARTITION_GDS ?= $(CORR_BUILD)/final/ddt_corr.gds

ifeq ($(CHIP_PARTITION),standin)
$(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIBS) &: $(CORR_BUILD)/ddt_corr_placed.def $(PROJECT_ROOT)/flow/ddt_chip/partition_standin.py
	mkdir -p $(CHIP_PARTITION_VIEWS)
	python3 $(PROJECT_ROOT)/flow/ddt_chip/partition_standin.py $< $(CHIP_PARTITION_VIEWS)
else ifneq ($(CHIP_PARTITION_STEP),)
$(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIBS) &: $(CHIP_PARTITION_STEP) ;
endif

# Snapshot of the partition's views and GDS as they stand, checked for a
# whole set: CHIP_SNAPSHOT names the folder, CORR_GDS the partition's GDS.
CHIP_SNAPSHOT ?= $(BUILD)/chip/views
CORR_GDS ?= $(CORR_BUILD)/final/ddt_corr.gds
.PHONY: chip-views-snapshot
chip-views-snapshot:
	rm -rf $(CHIP_SNAPSHOT).new
	mkdir -p $(CHIP_SNAPSHOT).new
	cp -p $(CORR_VIEWS)/ddt_corr.lef $(foreach corner,slow typ fast,$(CORR_VIEWS)/ddt_corr_$(corner).lib) $(CHIP_SNAPSHOT).new/
	-cp -p $(CORR_VIEWS)/*.log $(CORR_VIEWS)/*.sdc $(CHIP_SNAPSHOT).new/
	if [ -f $(CORR_GDS) ]; then cp -p $(CORR_GDS) $(CHIP_SNAPSHOT).new/ddt_corr.gds; fi
	python3 $(PROJECT_ROOT)/flow/ddt_chip/check_views.py $(CHIP_SNAPSHOT).new
	rm -rf $(CHIP_SNAPSHOT)
	mv $(CHIP_SNAPSHOT).new $(CHIP_SNAPSHOT)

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
	PARTITION_GDS=$(CHIP_PARTITION_GDS) \
	-o $(CHIP_RESULTS)/1_2_yosys.v -o $(CHIP_RESULTS)/1_2_yosys.sdc

CHIP_HOOKS = $(filter-out %/eco_probe.tcl %/eco_apply.tcl %/write_def.tcl,$(wildcard $(PROJECT_ROOT)/flow/ddt_chip/*.tcl))

# The flow is redone when the content of its inputs changes, not their dates:
# the stamp holds their checksums and is rewritten only when these differ.
CHIP_STAMP = $(CHIP_BUILD)/flow_inputs.sha256

$(CHIP_STAMP): $(CHIP_NETLIST) $(CHIP_SDC) $(sort $(CHIP_CONFIG) $(CHIP_BASE_CONFIG)) $(CHIP_HOOKS) $(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIBS)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHIP_RESULTS)/1_2_yosys.v: $(CHIP_STAMP)
	rm -rf $(CHIP_ORFS)
	mkdir -p $(CHIP_RESULTS)
	cp $(CHIP_NETLIST) $@
	cp $(CHIP_SDC) $(CHIP_RESULTS)/1_2_yosys.sdc

CHIP_WRITE_DEF = $(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_chip/write_def.tcl

.PHONY: chip-views chip-synth chip-floorplan chip-place chip-cts chip-route chip-final chip-gds
chip-views: $(CHIP_PARTITION_STEP)

chip-synth: chip-views $(CHIP_NETLIST)

chip-floorplan: chip-views $(CHIP_RESULTS)/1_2_yosys.v
	$(CHIP_FLOW) floorplan
	STAGE_DB=$(CHIP_RESULTS)/2_floorplan.odb STAGE_DEF=$(CHIP_BUILD)/ddt_chip_floorplan.def $(CHIP_WRITE_DEF)

chip-place: chip-floorplan
	$(CHIP_FLOW) place
	STAGE_DB=$(CHIP_RESULTS)/3_place.odb STAGE_DEF=$(CHIP_BUILD)/ddt_chip_placed.def $(CHIP_WRITE_DEF)

# Hold of scan shift, then functional hold at the fast corner and at the
# slow corner, each in a session of its own (flow/ddt_chip/mode_hold.tcl),
# since with both corners loaded the generated packet-out clocks take mixed
# latencies; the result replaces
# the flow's 4_cts.odb, so routing starts from it.
CHIP_LIBS_slow = $(SLOW_CELLS) $(IO_SLOW_CELLS) $(foreach name,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) \
	$(CHIP_PARTITION_VIEWS)/ddt_corr_slow.lib
CHIP_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach name,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) $(CHIP_PARTITION_VIEWS)/ddt_corr_fast.lib
CHIP_MODE_HOLD = SLOW_LIBS="$(CHIP_LIBS_slow)" FAST_LIBS="$(CHIP_LIBS_fast)" PLATFORM_DIR=$(PLATFORM_DIR) \
	DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" HOLD_MARGIN=0.1 \
	$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_chip/mode_hold.tcl

$(CHIP_RESULTS)/4_cts_hold.log: $(CHIP_RESULTS)/4_1_cts.odb $(PROJECT_ROOT)/flow/ddt_chip/mode_hold.tcl \
		$(CHIP_SHIFT_SDC) $(CHIP_SDC)
	HOLD_CORNERS="slow fast" HOLD_SDC=$(CHIP_SHIFT_SDC) HOLD_DB_IN=$< \
		HOLD_DB_OUT=$(CHIP_RESULTS)/4_2_shift_hold.odb $(CHIP_MODE_HOLD) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	HOLD_CORNERS=fast HOLD_SDC=$(CHIP_SDC) HOLD_DB_IN=$(CHIP_RESULTS)/4_2_shift_hold.odb \
		HOLD_DB_OUT=$(CHIP_RESULTS)/4_3_func_fast_hold.odb $(CHIP_MODE_HOLD) >> $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	HOLD_CORNERS=slow HOLD_SDC=$(CHIP_SDC) HOLD_DB_IN=$(CHIP_RESULTS)/4_3_func_fast_hold.odb \
		HOLD_DB_OUT=$(CHIP_RESULTS)/4_cts.odb $(CHIP_MODE_HOLD) >> $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep '^worst slack' $@.tmp
	mv $@.tmp $@

.PHONY: chip-cts-tree
chip-cts-tree: chip-place
	$(CHIP_FLOW) cts

chip-cts: chip-cts-tree
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHIP_RESULTS)/4_cts_hold.log
	STAGE_DB=$(CHIP_RESULTS)/4_cts.odb STAGE_DEF=$(CHIP_BUILD)/ddt_chip_cts.def $(CHIP_WRITE_DEF)

chip-route: chip-cts
	$(CHIP_FLOW) route
	STAGE_DB=$(CHIP_RESULTS)/5_route.odb STAGE_DEF=$(CHIP_BUILD)/ddt_chip_routed.def $(CHIP_WRITE_DEF)

# The final stage extracts, reports and writes the netlist and DEF of the
# routed top before the timing ECO (preeco); the ECO below writes the
# netlist, DEF and database that sign-off reads (final).
CHIP_PRE_ECO = $(CHIP_BUILD)/preeco
.PHONY: chip-preeco
chip-preeco: chip-route
	$(CHIP_FLOW) final
	mkdir -p $(CHIP_PRE_ECO)
	cp $(CHIP_RESULTS)/6_final.def $(CHIP_PRE_ECO)/ddt_chip.def
	cp $(CHIP_RESULTS)/6_final.v $(CHIP_PRE_ECO)/ddt_chip.v
	cp $(CHIP_RESULTS)/6_final.odb $(CHIP_PRE_ECO)/ddt_chip.odb

chip-final: chip-preeco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) chip-eco

# The chip's GDS is streamed from the final DEF (after the timing ECO) with
# the GDS of the cells, pads, memories and partition, and each cell name
# keeps one definition (flow/ddt_chip/merge_gds.py): a later stream's version
# of a name is dropped where it equals the first on every drawn layer, and
# kept under a name of its own where it differs. flow/ddt_chip/check_cells.py
# then checks that every name has one definition and that each dropped
# version equals the kept one. The seal ring and the fill are added to its
# top cell afterwards. The kit's seal ring script draws its width along y,
# so it is given the die's height as width: with the sizes as named, the
# ring of a 4100 x 3838 um die came out 3838 um wide and crossed the east
# pad row. The kit's filler draws TopMetal1 and TopMetal2 fill; its Activ and
# Metal1 to Metal5 steps had not ended after 15 minutes on this die, so those
# layers are filled by the project's own tiled step (flow/ddt_chip/fill.py).
CHIP_FILL_SKIP ?= -rd no_activ -rd no_metal
CHIP_FILL_SCRIPT = $(PROJECT_ROOT)/flow/ddt_chip/fill.py
PYTHON_EXE ?= python3
KLAYOUT_SG13 = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
SG13_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
CHIP_KLAYOUT_TECH = $(CHIP_ORFS)/objects/ihp-sg13g2/ddt_chip/base/klayout.lyt
# The partition, its memories included, comes from its own stream, which
# is merged in the same way (the partition's final stage, tools/corr.mk).
CHIP_STREAMS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(CHIP_SRAMS),$(SRAM_DIR)/gds/$(name).gds) \
	$(CHIP_PARTITION_GDS) $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
# The flow's KLayout technology names its LEF files relative to the real
# path of the folder of the flow's own DEF (a build folder that is a link is
# resolved), so the final DEF is read with a copy that names them whole.
CHIP_GDS_TOP = --def $(CHIP_BUILD)/final/ddt_chip.def --tech $(CHIP_BUILD)/final/klayout.lyt --top ddt_chip
chip-gds: chip-final
	python3 -c 'import os, re, sys; text = open(sys.argv[1]).read(); \
		whole = lambda match: "<lef-files>" + os.path.normpath(os.path.join(os.path.realpath(sys.argv[2]), match.group(1))) + "</lef-files>"; \
		open(sys.argv[3], "w").write(re.sub("<lef-files>([^<]*)</lef-files>", whole, text))' \
		$(CHIP_KLAYOUT_TECH) $(CHIP_RESULTS) $(CHIP_BUILD)/final/klayout.lyt
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/ddt_chip/merge_gds.py $(CHIP_GDS_TOP) --out $(CHIP_BUILD)/final/ddt_chip_merged.gds \
		$(CHIP_STREAMS) > $(CHIP_BUILD)/final/merge.log 2>&1 || { tail -20 $(CHIP_BUILD)/final/merge.log; exit 1; }
	$(KLAYOUT_SG13) -r $(SG13_SCRIPTS)/sealring.py -rd width=$(CHIP_DIE_HEIGHT) -rd height=$(CHIP_DIE_WIDTH) \
		-rd input=$(CHIP_BUILD)/final/ddt_chip_merged.gds -rd output=$(CHIP_BUILD)/final/ddt_chip_sealed.gds \
		> $(CHIP_BUILD)/final/sealring.log 2>&1 || { tail -20 $(CHIP_BUILD)/final/sealring.log; exit 1; }
	$(KLAYOUT_SG13) -r $(SG13_SCRIPTS)/filler.py $(CHIP_FILL_SKIP) -rd output_file=$(CHIP_BUILD)/final/ddt_chip_topfill.gds \
		$(CHIP_BUILD)/final/ddt_chip_sealed.gds > $(CHIP_BUILD)/final/filler.log 2>&1 \
		|| { tail -20 $(CHIP_BUILD)/final/filler.log; exit 1; }
	$(PYTHON_EXE) $(CHIP_FILL_SCRIPT) --threads $(THREADS) $(CHIP_BUILD)/final/ddt_chip_topfill.gds \
		$(CHIP_BUILD)/final/ddt_chip.tmp.gds > $(CHIP_BUILD)/final/fill.log 2>&1 \
		|| { tail -20 $(CHIP_BUILD)/final/fill.log; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) chip-gds-check CHIP_CHECK_GDS=$(CHIP_BUILD)/final/ddt_chip.tmp.gds
	mv $(CHIP_BUILD)/final/ddt_chip.tmp.gds $(CHIP_BUILD)/final/ddt_chip.gds

CHIP_CHECK_GDS ?= $(CHIP_BUILD)/final/ddt_chip.gds
.PHONY: chip-gds-check
chip-gds-check:
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/ddt_chip/check_cells.py $(CHIP_GDS_TOP) $(CHIP_CHECK_GDS) $(CHIP_STREAMS) \
		> $(CHIP_BUILD)/final/check_cells.log 2>&1 || { tail -20 $(CHIP_BUILD)/final/check_cells.log; exit 1; }
	tail -1 $(CHIP_BUILD)/final/check_cells.log

# TIMING ECO ON THE ROUTED TOP
# In rounds (tools/eco_rounds.sh): sign-off extracts the layout that the
# round starts from (its slack check alone, with stage naming the layout's
# folder); each mode and corner is timed in a laypnr session of its own
# (flow/ddt_chip/eco_probe.tcl); flow/ddt_chip/eco_plan.py makes delay cells
# smaller on paths short of CHIP_ECO_TARGET of setup slack where every mode
# and corner keeps the target of hold slack through them, and puts delay
# cells before pins short of hold; flow/ddt_chip/eco_apply.tcl changes the
# layout and routes the touched nets again, with an empty router DRC report.
# The first round that finds nothing short of the target gives the final
# netlist, DEF and database (final). CHIP_ECO_SIGNOFF names the
# configuration that extracts each round, whose [files] def must follow the
# variable stage below CHIP_BUILD.
CHIP_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach name,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib) $(CHIP_PARTITION_VIEWS)/ddt_corr_typ.lib
CHIP_ECO = $(CHIP_BUILD)/eco
CHIP_ECO_TARGET ?= 0.05
CHIP_ECO_ROUNDS ?= 4
CHIP_ECO_SIGNOFF ?= $(PROJECT_ROOT)/signoff/ddt_chip.toml
CHIP_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' $(CHIP_BASE_CONFIG))
CHIP_MIN_ROUTING_LAYER = $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' $(CHIP_BASE_CONFIG))
CHIP_MAX_ROUTING_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(CHIP_BASE_CONFIG))

.PHONY: chip-eco
chip-eco:
	ECO_FOLDER=$(CHIP_ECO) ECO_BUILD=$(CHIP_BUILD) ECO_SIGNOFF=$(CHIP_ECO_SIGNOFF) \
		ECO_ROUNDS=$(CHIP_ECO_ROUNDS) ECO_TARGET=$(CHIP_ECO_TARGET) \
		ECO_MODES="func shift" ECO_SDC_func=$(CHIP_SDC) ECO_SDC_shift=$(CHIP_SHIFT_SDC) \
		ECO_CORNERS="slow typ fast" ECO_SPEF_slow=slow_1p08V_125C ECO_SPEF_typ=typ_1p20V_25C ECO_SPEF_fast=fast_1p32V_m40C \
		ECO_LIBS_slow="$(CHIP_LIBS_slow)" ECO_LIBS_typ="$(CHIP_LIBS_typ)" ECO_LIBS_fast="$(CHIP_LIBS_fast)" \
		PROJECT_ROOT=$(PROJECT_ROOT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		CHIP_FLOW_DIR=$(PROJECT_ROOT)/flow/ddt_chip FASTROUTE_TCL=$(PROJECT_ROOT)/flow/ddt_chip/fastroute.tcl \
		MIN_ROUTING_LAYER=$(CHIP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(CHIP_MAX_ROUTING_LAYER) FILL_CELLS="$(CHIP_FILL_CELLS)" \
		bash $(PROJECT_ROOT)/tools/eco_rounds.sh
