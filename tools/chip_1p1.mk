# RELEASE 1.1: TIMING ECO OF THE TOP FOR THE SCAN CAPTURE CYCLE
# Starts from the release's final layout (build/ddt_chip/final, left as it
# is) and times func and release 1.1's shift mode, whose scan_en is free.
# Each hold miss gets a delay cell before the branch of its repeater tree
# that leads only to pins short of hold, on the sites of the nearest filler
# cells with every other cell locked, and only the touched nets are routed
# again. The first round with nothing short of the target gives
# build/ddt_chip/final_1p1, with eco_changes.tsv (cells added, filler cells
# replaced, nets routed again). CHIP_1P1_SIGNOFF names the configuration
# that extracts each round; its [files] def must follow the variable stage.
CHIP_1P1_SIGNOFF ?= $(PROJECT_ROOT)/signoff/ddt_chip.toml
CHIP_1P1_FINAL = $(CHIP_BUILD)/final_1p1
CHIP_1P1_ECO_TARGET ?= 0.05
CHIP_1P1_ECO_ROUNDS ?= 4

.PHONY: chip-eco-1p1
chip-eco-1p1:
	test -f $(CHIP_BUILD)/final/ddt_chip.odb || { echo "no release layout in $(CHIP_BUILD)/final: make chip-final first"; exit 1; }
	ECO_STAGE=capture_eco ECO_START=final ECO_FINAL=$(CHIP_1P1_FINAL) ECO_NAME=capture \
		ECO_SIGNOFF=$(CHIP_1P1_SIGNOFF) ECO_ROUNDS=$(CHIP_1P1_ECO_ROUNDS) ECO_TARGET=$(CHIP_1P1_ECO_TARGET) \
		ECO_MODES="func shift" ECO_SDC_func=$(PROJECT_ROOT)/constraints/ddt_chip_func.sdc \
		ECO_SDC_shift=$(PROJECT_ROOT)/constraints/ddt_chip_shift_1p1.sdc \
		ECO_CORNERS="slow typ fast" ECO_SPEF_slow=slow_1p08V_125C ECO_SPEF_typ=typ_1p20V_25C ECO_SPEF_fast=fast_1p32V_m40C \
		ECO_LIBS_slow="$(CHIP_LIBS_slow)" ECO_LIBS_typ="$(CHIP_LIBS_typ)" ECO_LIBS_fast="$(CHIP_LIBS_fast)" \
		PROJECT_ROOT=$(PROJECT_ROOT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		CHIP_FLOW_DIR=$(PROJECT_ROOT)/flow/ddt_chip FASTROUTE_TCL=$(PROJECT_ROOT)/flow/ddt_chip/fastroute.tcl \
		MIN_ROUTING_LAYER=$(CHIP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(CHIP_MAX_ROUTING_LAYER) FILL_CELLS="$(CHIP_FILL_CELLS)" \
		bash $(PROJECT_ROOT)/tools/eco_rounds_1p1.sh

# RELEASE 1.1 TOP
# The top of release 1.1 takes the partition of the functional ECO: its views
# time the capture-cycle ECO, and its GDS goes into the chip's stream. The
# chip's GDS is streamed from the 1.1 DEF as the release's is (chip-gds), into
# build/ddt_chip/final_1p1.
ECO_CORR_VIEWS_1P1 = $(BUILD)/eco/ddt_corr/views
ECO_CORR_GDS_1P1 = $(BUILD)/eco/ddt_corr/final/ddt_corr.gds
CHIP_1P1_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) CHIP_PARTITION_VIEWS=$(ECO_CORR_VIEWS_1P1) CHIP_PARTITION_STEP= \
	CHIP_PARTITION_GDS=$(ECO_CORR_GDS_1P1) CHIP_1P1_SIGNOFF=$(PROJECT_ROOT)/signoff/ddt_chip_1p1.toml

.PHONY: chip-1p1 chip-gds-1p1 chip-gds-1p1-stream
# Both steps run again only when the content of what they read has changed:
# the release layout, the partition's ECO views and stream, the constraints,
# the configuration that times each round, and the scripts and streams.
CHIP_1P1_INPUTS = $(addprefix $(CHIP_BUILD)/final/ddt_chip.,odb def v) \
	$(wildcard $(ECO_CORR_VIEWS_1P1)/ddt_corr.lef $(ECO_CORR_VIEWS_1P1)/ddt_corr_*.lib $(ECO_CORR_VIEWS_1P1)/ddt_corr_views.sdc) \
	$(ECO_CORR_GDS_1P1) $(PROJECT_ROOT)/constraints/ddt_chip_func.sdc $(PROJECT_ROOT)/constraints/ddt_chip_shift_1p1.sdc \
	$(PROJECT_ROOT)/signoff/ddt_chip_1p1.toml $(PROJECT_ROOT)/signoff/ddt_chip.limits.toml \
	$(PROJECT_ROOT)/tools/chip_1p1.mk $(PROJECT_ROOT)/tools/eco_rounds_1p1.sh \
	$(sort $(wildcard $(PROJECT_ROOT)/flow/ddt_chip/*.tcl $(PROJECT_ROOT)/flow/ddt_chip/*.py)) $(CHIP_STREAMS) $(CHIP_KLAYOUT_TECH)
CHIP_1P1_STAMP = $(BUILD)/stamps/chip-1p1.sha256

chip-1p1: chip-final eco-corr-views
	mkdir -p $(dir $(CHIP_1P1_STAMP))
	sha256sum $(CHIP_1P1_INPUTS) > $(CHIP_1P1_STAMP).new
	if cmp -s $(CHIP_1P1_STAMP).new $(CHIP_1P1_STAMP) && test -f $(CHIP_1P1_FINAL)/ddt_chip.gds; then \
		rm -f $(CHIP_1P1_STAMP).new; echo "release 1.1 top: inputs unchanged, $(CHIP_1P1_FINAL) kept"; \
	else \
		rm -f $(CHIP_1P1_STAMP) && $(CHIP_1P1_MAKE) chip-eco-1p1 && $(CHIP_1P1_MAKE) chip-gds-1p1-stream \
		&& mv -f $(CHIP_1P1_STAMP).new $(CHIP_1P1_STAMP); \
	fi

chip-gds-1p1: chip-1p1

# The technology copy with whole LEF paths is written into the 1.1 folder,
# since the release's own copy comes only from chip-gds, which release 1.1
# does not need.
CHIP_1P1_GDS_TOP = --def $(CHIP_1P1_FINAL)/ddt_chip.def --tech $(CHIP_1P1_FINAL)/klayout.lyt --top ddt_chip
chip-gds-1p1-stream:
	python3 -c 'import os, re, sys; text = open(sys.argv[1]).read(); \
		whole = lambda match: "<lef-files>" + os.path.normpath(os.path.join(os.path.realpath(sys.argv[2]), match.group(1))) + "</lef-files>"; \
		open(sys.argv[3], "w").write(re.sub("<lef-files>([^<]*)</lef-files>", whole, text))' \
		$(CHIP_KLAYOUT_TECH) $(CHIP_RESULTS) $(CHIP_1P1_FINAL)/klayout.lyt
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/ddt_chip/merge_gds.py $(CHIP_1P1_GDS_TOP) --out $(CHIP_1P1_FINAL)/ddt_chip_merged.gds \
		$(CHIP_STREAMS) > $(CHIP_1P1_FINAL)/merge.log 2>&1 || { tail -20 $(CHIP_1P1_FINAL)/merge.log; exit 1; }
	$(KLAYOUT_SG13) -r $(SG13_SCRIPTS)/sealring.py -rd width=$(CHIP_DIE_HEIGHT) -rd height=$(CHIP_DIE_WIDTH) \
		-rd input=$(CHIP_1P1_FINAL)/ddt_chip_merged.gds -rd output=$(CHIP_1P1_FINAL)/ddt_chip_sealed.gds \
		> $(CHIP_1P1_FINAL)/sealring.log 2>&1 || { tail -20 $(CHIP_1P1_FINAL)/sealring.log; exit 1; }
	$(KLAYOUT_SG13) -r $(SG13_SCRIPTS)/filler.py $(CHIP_FILL_SKIP) -rd output_file=$(CHIP_1P1_FINAL)/ddt_chip_topfill.gds \
		$(CHIP_1P1_FINAL)/ddt_chip_sealed.gds > $(CHIP_1P1_FINAL)/filler.log 2>&1 \
		|| { tail -20 $(CHIP_1P1_FINAL)/filler.log; exit 1; }
	$(PYTHON_EXE) $(CHIP_FILL_SCRIPT) --threads $(THREADS) $(CHIP_1P1_FINAL)/ddt_chip_topfill.gds \
		$(CHIP_1P1_FINAL)/ddt_chip.fill.gds > $(CHIP_1P1_FINAL)/fill.log 2>&1 \
		|| { tail -20 $(CHIP_1P1_FINAL)/fill.log; exit 1; }
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/ddt_chip/fill_space.py --threads $(THREADS) $(CHIP_1P1_FINAL)/ddt_chip.fill.gds \
		$(CHIP_1P1_FINAL)/ddt_chip.tmp.gds > $(CHIP_1P1_FINAL)/fill_space.log 2>&1 \
		|| { tail -20 $(CHIP_1P1_FINAL)/fill_space.log; exit 1; }
	tail -1 $(CHIP_1P1_FINAL)/fill_space.log
	rm -f $(CHIP_1P1_FINAL)/ddt_chip.fill.gds
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/ddt_chip/check_cells.py $(CHIP_1P1_GDS_TOP) $(CHIP_1P1_FINAL)/ddt_chip.tmp.gds $(CHIP_STREAMS) \
		> $(CHIP_1P1_FINAL)/check_cells.log 2>&1 || { tail -20 $(CHIP_1P1_FINAL)/check_cells.log; exit 1; }
	tail -1 $(CHIP_1P1_FINAL)/check_cells.log
	mv $(CHIP_1P1_FINAL)/ddt_chip.tmp.gds $(CHIP_1P1_FINAL)/ddt_chip.gds
