# PARTITION
CORR_SRAMS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
# CORR_SOURCE may name another tree of the RTL, such as a snapshot of a commit.
CORR_SOURCE ?= $(PROJECT_ROOT)
CORR_RTL ?= $(addprefix $(CORR_SOURCE)/,$(shell python3 $(CORR_SOURCE)/scripts/design_files.py $(CORR_SOURCE)/designs/ddt_corr.json))
CLOCK_GATE ?= sg13g2_slgcp_1
CLOCK_GATE_MAX_BITS ?=
CORR_SDC ?= $(PROJECT_ROOT)/constraints/ddt_corr_func.sdc
CORR_CONFIG ?= $(PROJECT_ROOT)/flow/ddt_corr/config.mk
# Settings that every release shares are read from release 1.0's file, which
# a later release's own file includes.
CORR_BASE_CONFIG = $(PROJECT_ROOT)/flow/ddt_corr/config.mk
CORR_BUILD ?= $(BUILD)/ddt_corr
CORR_NETLIST = $(CORR_BUILD)/ddt_corr_synth.v
CORR_ORFS = $(CORR_BUILD)/orfs
CORR_RESULTS = $(CORR_ORFS)/results/ihp-sg13g2/ddt_corr/base

# CORR_SYNTH_INPUTS names the file of a later release's own synthesis settings.
CORR_SYNTH_INPUTS ?=
$(CORR_NETLIST): $(CORR_RTL) $(CORR_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(CORR_SYNTH_INPUTS)
	mkdir -p $(CORR_BUILD)/synth
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl -top ddt_corr -files "$(CORR_RTL)" \
		-libs "$(SLOW_CELLS) $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)" \
		-lef $(TECH_LEF) -sdc $(CORR_SDC) -out $@ -threads $(THREADS) -reports $(CORR_BUILD)/synth \
		-clock_gate $(CLOCK_GATE) $(if $(CLOCK_GATE_MAX_BITS),-clock_gate_max_bits $(CLOCK_GATE_MAX_BITS)) \
		> $(CORR_BUILD)/synth/synth.log 2>&1 \
		|| { tail -40 $(CORR_BUILD)/synth/synth.log; rm -f $@; exit 1; }
	tail -5 $(CORR_BUILD)/synth/synth.log

# The flow takes the netlist as its synthesis result; -o keeps make from
# running its own synthesis. Since -o also hides a new netlist from the later
# stages, a new netlist or new settings clear the flow's folder first.
CORR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CORR_CONFIG) \
	PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(CORR_ORFS) \
	SYNTH_NETLIST_FILES=$(CORR_NETLIST) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(CORR_RESULTS)/1_2_yosys.v -o $(CORR_RESULTS)/1_2_yosys.sdc

CORR_HOOKS = $(filter-out %/views.tcl %/abstract.tcl %/write_stage_def.tcl %/spef.tcl %/timing.tcl %_1p2.tcl,$(wildcard $(PROJECT_ROOT)/flow/ddt_corr/*.tcl))
# A later release's own settings name the files that they add to the flow.
CORR_EXTRA_INPUTS ?=

# The flow is redone when the content of its inputs changes, not their dates:
# the stamp holds their checksums and is rewritten only when these differ.
CORR_STAMP = $(CORR_BUILD)/flow_inputs.sha256

$(CORR_STAMP): $(CORR_NETLIST) $(CORR_SDC) $(CORR_CONFIG) $(CORR_HOOKS) $(CORR_EXTRA_INPUTS)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CORR_RESULTS)/1_2_yosys.v: $(CORR_STAMP)
	rm -rf $(CORR_ORFS)
	mkdir -p $(CORR_RESULTS)
	cp $(CORR_NETLIST) $@
	cp $(CORR_SDC) $(CORR_RESULTS)/1_2_yosys.sdc

# A stage's DEF is written again only when its database is newer.
CORR_STAGE_DEF = test $(2) -nt $(1) || STAGE_DB=$(1) STAGE_DEF=$(2) \
	$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/write_stage_def.tcl

.PHONY: corr-synth corr-floorplan corr-place corr-cts corr-grt corr-route corr-final corr-timing corr-views
corr-synth: $(CORR_NETLIST)

corr-floorplan: $(CORR_RESULTS)/1_2_yosys.v
	$(CORR_FLOW) floorplan
	$(call CORR_STAGE_DEF,$(CORR_RESULTS)/2_floorplan.odb,$(CORR_BUILD)/ddt_corr_floorplan.def)

corr-place: corr-floorplan
	$(CORR_FLOW) place
	$(call CORR_STAGE_DEF,$(CORR_RESULTS)/3_place.odb,$(CORR_BUILD)/ddt_corr_placed.def)

corr-cts: corr-place
	$(CORR_FLOW) cts

corr-grt: corr-cts
	$(CORR_FLOW) grt

corr-route: corr-grt
	$(CORR_FLOW) route
	$(call CORR_STAGE_DEF,$(CORR_RESULTS)/5_route.odb,$(CORR_BUILD)/ddt_corr_routed.def)

# FINAL LAYOUT
# The final stage streams the GDS with the memories' own and writes the DEF
# that sign-off reads. Parasitics come from the kit's nominal extraction
# rules, with the capacitance scaled to the spread of its other rule sets at
# the slow (max) and fast (min) corners.
CORR_FINAL = $(CORR_BUILD)/final
CORR_EXTRACTION_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
CORR_SPEF_SCALE_slow = 1.12
CORR_SPEF_SCALE_typ = 1
CORR_SPEF_SCALE_fast = 0.88

# The flow's GDS merge hangs on a phony step and would stream anew on every
# call, so the final stage runs only when the routed database is newer.
corr-final: corr-route
	test $(CORR_RESULTS)/6_final.gds -nt $(CORR_RESULTS)/5_route.odb || $(CORR_FLOW) finish
	mkdir -p $(CORR_FINAL)
	cmp -s $(CORR_RESULTS)/6_final.def $(CORR_FINAL)/ddt_corr.def || cp $(CORR_RESULTS)/6_final.def $(CORR_FINAL)/ddt_corr.def
	cmp -s $(CORR_RESULTS)/6_final.v $(CORR_FINAL)/ddt_corr.v || cp $(CORR_RESULTS)/6_final.v $(CORR_FINAL)/ddt_corr.v
	test $(CORR_FINAL)/ddt_corr_nominal.spef -nt $(CORR_RESULTS)/6_final.odb || { \
		STAGE_DB=$(CORR_RESULTS)/6_final.odb STAGE_SPEF=$(CORR_FINAL)/ddt_corr_nominal.spef \
		EXTRACTION_RULES=$(CORR_EXTRACTION_RULES) \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/spef.tcl \
		> $(CORR_FINAL)/spef.log 2>&1 || { tail -20 $(CORR_FINAL)/spef.log; exit 1; }; \
		$(foreach corner,slow typ fast,sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(CORR_SPEF_SCALE_$(corner)) PF/' \
			$(CORR_FINAL)/ddt_corr_nominal.spef > $(CORR_FINAL)/ddt_corr_$(corner).spef;) }
	grep -m1 '^\*C_UNIT' $(CORR_FINAL)/ddt_corr_slow.spef $(CORR_FINAL)/ddt_corr_fast.spef
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) corr-gds

# PARTITION GDS
# Streamed from the final DEF as the chip's is (flow/ddt_chip/merge_gds.py):
# the cells' and the memories' own streams from the kit, one definition of
# each name, and a leaf cell that differs between the two memories kept
# under a name of its own. The flow's GDS merge is not used, since it holds
# the leaf cells that the two memories share with the shapes of both.
# flow/ddt_chip/check_cells.py then checks one definition per name and that
# every dropped version equals the kept one. It is redone when the content
# of its inputs changes.
CORR_GDS_SRAMS = $(LAG_STORE_SRAM) $(PARTITION_STORE_SRAM)
LAG_STORE_SRAM = $(shell sed -n 's/^export LAG_STORE = //p' $(CORR_BASE_CONFIG))
PARTITION_STORE_SRAM = $(shell sed -n 's/^export PARTITION_STORE = //p' $(CORR_BASE_CONFIG))
CORR_STREAMS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(CORR_GDS_SRAMS),$(SRAM_DIR)/gds/$(name).gds)
CORR_KLAYOUT_TECH = $(CORR_ORFS)/objects/ihp-sg13g2/ddt_corr/base/klayout.lyt
CORR_GDS_TOP = --def $(CORR_FINAL)/ddt_corr.def --tech $(CORR_FINAL)/klayout.lyt --top ddt_corr
CORR_CHECK_GDS ?= $(CORR_FINAL)/ddt_corr.gds
PYTHON_EXE ?= python3
.PHONY: corr-gds corr-gds-check
corr-gds: $(CORR_FINAL)/ddt_corr.gds

$(eval $(call content_stamp,corr-gds,$(CORR_FINAL)/ddt_corr.def $(CORR_KLAYOUT_TECH) $(CORR_STREAMS) \
	$(PROJECT_ROOT)/flow/ddt_chip/merge_gds.py $(PROJECT_ROOT)/flow/ddt_chip/check_cells.py))

# The flow's KLayout technology names its LEF files relative to the real
# path of the flow's results folder (a build folder that is a link is
# resolved), so the final DEF is read with a copy that names them whole.
$(CORR_FINAL)/klayout.lyt: $(CORR_KLAYOUT_TECH)
	python3 -c 'import os, re, sys; text = open(sys.argv[1]).read(); \
		whole = lambda match: "<lef-files>" + os.path.normpath(os.path.join(os.path.realpath(sys.argv[2]), match.group(1))) + "</lef-files>"; \
		open(sys.argv[3], "w").write(re.sub("<lef-files>([^<]*)</lef-files>", whole, text))' \
		$(CORR_KLAYOUT_TECH) $(CORR_RESULTS) $@

$(CORR_FINAL)/ddt_corr.gds: $(STAMPS)/corr-gds.sha256 $(CORR_FINAL)/klayout.lyt
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/ddt_chip/merge_gds.py $(CORR_GDS_TOP) --out $(CORR_FINAL)/ddt_corr.tmp.gds \
		$(CORR_STREAMS) > $(CORR_FINAL)/merge.log 2>&1 || { tail -20 $(CORR_FINAL)/merge.log; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) corr-gds-check CORR_CHECK_GDS=$(CORR_FINAL)/ddt_corr.tmp.gds
	mv $(CORR_FINAL)/ddt_corr.tmp.gds $@

corr-gds-check: $(CORR_FINAL)/klayout.lyt
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/ddt_chip/check_cells.py $(CORR_GDS_TOP) $(CORR_CHECK_GDS) $(CORR_STREAMS) \
		> $(CORR_FINAL)/check_cells.log 2>&1 || { tail -20 $(CORR_FINAL)/check_cells.log; exit 1; }
	tail -1 $(CORR_FINAL)/check_cells.log

# TIMING OF THE FINAL LAYOUT
# One session for each mode and corner, from the final SPEF of that corner.
CORR_TIMING = $(CORR_BUILD)/timing
CORR_MODES = func shift
CORR_TIMING_LIBS_slow = $(SLOW_CELLS) $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
CORR_TIMING_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
CORR_TIMING_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

define CORR_TIMING_RUN
	TIMING_LIBS="$(CORR_TIMING_LIBS_$(2))" TIMING_DB=$(CORR_RESULTS)/6_final.odb \
		TIMING_SPEF=$(CORR_FINAL)/ddt_corr_$(2).spef TIMING_SDC=$(PROJECT_ROOT)/constraints/ddt_corr_$(1).sdc \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/timing.tcl \
		> $(CORR_TIMING)/$(1)_$(2).log 2>&1 || { tail -20 $(CORR_TIMING)/$(1)_$(2).log; exit 1; }
	grep -E '^(worst slack|tns)' $(CORR_TIMING)/$(1)_$(2).log | sed 's/^/$(1) $(2): /'

endef

corr-timing:
	mkdir -p $(CORR_TIMING)
	$(foreach mode,$(CORR_MODES),$(foreach corner,slow fast,$(call CORR_TIMING_RUN,$(mode),$(corner))))

# VIEWS FOR THE TOP
# Each corner's timing model is written in a laypnr session of its own, from
# the partition's constraints without driving cells. CORR_VIEW_STAGE names the
# database: 6_final, with each corner's SPEF from the final stage, or an
# earlier one such as 4_cts, with placement parasitics, for a top that starts
# before the partition routes. CORR_VIEW_SPEF names another SPEF for every
# corner.
CORR_VIEWS = $(CORR_BUILD)/views
CORR_VIEW_STAGE ?= 6_final
CORR_VIEW_ROUTED = $(filter 5_% 6_%,$(CORR_VIEW_STAGE))
CORR_VIEW_SPEF ?=
CORR_VIEW_SPEF_OF = $(if $(CORR_VIEW_SPEF),$(CORR_VIEW_SPEF),$(if $(CORR_VIEW_ROUTED),$(CORR_FINAL)/ddt_corr_$(1).spef))
CORR_VIEW_STEP = $(if $(CORR_VIEW_ROUTED),corr-final,corr-cts)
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
		VIEW_SPEF="$(call CORR_VIEW_SPEF_OF,$(1))" PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ddt_corr \
		VIEW_LIBRARY=ddt_corr_$(1) VIEW_LIB_FILE=$(CORR_VIEWS)/ddt_corr_$(1).lib.new \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/views.tcl \
		> $(CORR_VIEWS)/ddt_corr_$(1).log 2>&1 || { tail -20 $(CORR_VIEWS)/ddt_corr_$(1).log; exit 1; }
	grep '^worst slack' $(CORR_VIEWS)/ddt_corr_$(1).log | sed 's/^/$(1): /'
	@$(call replace_changed,$(CORR_VIEWS)/ddt_corr_$(1).lib)
endef

# A view is written under a temporary name and replaces the old one only
# where the content differs, so that the top, whose flow reads the views by
# date, is not redone for views that came out the same. The writer stamps
# no date, so the whole files are compared.
replace_changed = if cmp -s $(1).new $(1); then rm -f $(1).new; echo "$(notdir $(1)) unchanged"; \
	else mv -f $(1).new $(1); echo "$(notdir $(1)) replaced"; fi

corr-views: $(CORR_VIEW_STEP)
	mkdir -p $(CORR_VIEWS)
	$(if $(CORR_VIEW_ROUTED),cp $(CORR_FINAL)/ddt_corr.gds $(CORR_VIEWS)/ddt_corr.gds.new,rm -f $(CORR_VIEWS)/ddt_corr.gds)
	@$(if $(CORR_VIEW_ROUTED),$(call replace_changed,$(CORR_VIEWS)/ddt_corr.gds))
	grep -v '^ *set_driving_cell' $(CORR_SDC) > $(CORR_VIEWS)/ddt_corr_views.sdc.new
	@$(call replace_changed,$(CORR_VIEWS)/ddt_corr_views.sdc)
	VIEW_DB=$(CORR_VIEW_DB) VIEW_LEF_FILE=$(CORR_VIEWS)/ddt_corr.lef.new \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(PROJECT_ROOT)/flow/ddt_corr/abstract.tcl \
		> $(CORR_VIEWS)/ddt_corr_lef.log 2>&1 || { tail -20 $(CORR_VIEWS)/ddt_corr_lef.log; exit 1; }
	@$(call replace_changed,$(CORR_VIEWS)/ddt_corr.lef)
	$(call CORR_VIEW,slow)
	$(call CORR_VIEW,typ)
	$(call CORR_VIEW,fast)
