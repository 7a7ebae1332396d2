# RELEASE 1.2 TOP
# The top is laid out anew from release 1.2's sources with release 1.0's
# flow (pad ring, floorplan, placement, tree, hold of each mode, routing,
# final stage, timing ECO rounds) in a folder of its own, on release 1.2's
# partition views and stream. Release 1.1's shift constraints, whose scan_en
# is free for the scan capture cycle, stand in for release 1.0's in the hold
# step and in the ECO rounds, and the functional constraints hold scan_en at
# 0 (constraints/ddt_chip_func_1p2.sdc). The chip's GDS is streamed as
# release 1.1's is, with the fill's spacing step. The netlist, DEF, database and GDS
# that sign-off reads are in build/ddt_chip_1p2/final.
CORR12_VIEWS = $(CORR12_BUILD)/views
CORR12_GDS = $(CORR12_BUILD)/final/ddt_corr.gds
CHIP12_BUILD = $(BUILD)/ddt_chip_1p2
CHIP12_FINAL = $(CHIP12_BUILD)/final
CHIP12_SIGNOFF = $(PROJECT_ROOT)/signoff/ddt_chip_1p2.toml
CHIP12_SHIFT_SDC = $(PROJECT_ROOT)/constraints/ddt_chip_shift_1p1.sdc
CHIP12_SDC = $(PROJECT_ROOT)/constraints/ddt_chip_func_1p2.sdc
design_files_12 = $(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(ECO12_SRC)/designs/$(1).json 2>/dev/null)
CHIP12_RTL = $(addprefix $(abspath $(ECO12_SRC))/,$(filter-out $(filter-out $(CHIP_SHARED_RTL),$(call design_files_12,ddt_corr)),$(call design_files_12,ddt_chip)))
CHIP12_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) CHIP_BUILD=$(CHIP12_BUILD) CHIP_RTL="$(CHIP12_RTL)" \
	CHIP_PARTITION_VIEWS=$(CORR12_VIEWS) CHIP_PARTITION_STEP= CHIP_PARTITION_GDS=$(CORR12_GDS) \
	CHIP_SHIFT_SDC=$(CHIP12_SHIFT_SDC) CHIP_SDC=$(CHIP12_SDC) CHIP_ECO_SIGNOFF=$(CHIP12_SIGNOFF) \
	CHIP_CONFIG=$(PROJECT_ROOT)/flow/ddt_chip/config_1p2.mk

.PHONY: chip-1p2-synth chip-1p2-place chip-1p2-route chip-1p2-final chip-1p2 chip-1p2-eco chip-1p2-stream
chip-1p2-synth: eco12-src corr-1p2-views
	$(CHIP12_MAKE) chip-synth

chip-1p2-place: eco12-src corr-1p2-views
	$(CHIP12_MAKE) chip-place

chip-1p2-route: eco12-src corr-1p2-views
	$(CHIP12_MAKE) chip-route

# Through the timing ECO (build/ddt_chip_1p2/final without the GDS), as CI
# runs it
chip-1p2-final: eco12-src corr-1p2-views
	$(CHIP12_MAKE) chip-preeco
	$(CHIP12_MAKE) chip-1p2-eco

chip-1p2: chip-1p2-final
	$(CHIP12_MAKE) chip-1p2-stream

# The timing ECO and the GDS each run again only when the content of what
# they read has changed: the ECO reads the layout before it, the partition's
# views, the constraints, the configuration that extracts each round and
# the scripts; the stream reads the final layout, the streams and the
# scripts. Both are called inside CHIP12_MAKE, whose CHIP_ settings name the
# 1.2 files.
CHIP12_SCRIPTS = $(PROJECT_ROOT)/tools/chip.mk $(PROJECT_ROOT)/tools/chip_1p1.mk $(PROJECT_ROOT)/tools/chip_1p2.mk \
	$(sort $(wildcard $(PROJECT_ROOT)/flow/ddt_chip/*.tcl $(PROJECT_ROOT)/flow/ddt_chip/*.py))
CHIP12_ECO_INPUTS = $(addprefix $(CHIP_PRE_ECO)/ddt_chip.,odb def v) \
	$(CHIP_PARTITION_LEF) $(CHIP_PARTITION_LIBS) $(CHIP_SDC) $(CHIP_SHIFT_SDC) \
	$(CHIP_ECO_SIGNOFF) $(PROJECT_ROOT)/signoff/ddt_chip.limits.toml $(PROJECT_ROOT)/tools/eco_rounds.sh $(CHIP12_SCRIPTS)
CHIP12_STREAM_INPUTS = $(addprefix $(CHIP_BUILD)/final/ddt_chip.,odb def v) $(CHIP_STREAMS) $(CHIP_KLAYOUT_TECH) $(CHIP12_SCRIPTS)

# $(1) stamp, $(2) inputs, $(3) the output that must exist, $(4) the step
define chip12_stamped
	sha256sum $(2) > $(1).new
	if cmp -s $(1).new $(1) && test -f $(3); then \
		rm -f $(1).new; echo "release 1.2 top: inputs of $(4) unchanged, $(3) kept"; \
	else \
		rm -f $(1) && $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(4) && mv -f $(1).new $(1); \
	fi
endef

chip-1p2-eco:
	$(call chip12_stamped,$(CHIP_BUILD)/eco_inputs.sha256,$(CHIP12_ECO_INPUTS),$(CHIP_BUILD)/final/ddt_chip.def,chip-eco)

chip-1p2-stream:
	$(call chip12_stamped,$(CHIP_BUILD)/stream_inputs.sha256,$(CHIP12_STREAM_INPUTS),$(CHIP_BUILD)/final/ddt_chip.gds,chip-gds-1p1-stream CHIP_1P1_FINAL=$(CHIP_BUILD)/final)

# RELEASE 1.2 PARTITION ON RELEASE 1.1'S TOP
# Before the top was laid out anew, release 1.2 kept release 1.1's routed
# layout (build/ddt_chip/final_1p1) with release 1.2's partition views: the
# timing ECO rounds of release 1.1 timed it with those views and added delay
# cells only where a hold miss called for them, and a first round with
# nothing short of the target kept the layout as it was. The chip's GDS was
# streamed with release 1.2's partition stream into build/ddt_chip/final_1p2.
# Neither make signoff nor CI runs these targets.
CHIP_1P2_FINAL = $(CHIP_BUILD)/final_1p2
CHIP_1P2_ECO_TARGET ?= 0.05
CHIP_1P2_ECO_ROUNDS ?= 4
CHIP_1P2_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) CHIP_PARTITION_VIEWS=$(CORR12_VIEWS) CHIP_PARTITION_STEP= \
	CHIP_PARTITION_GDS=$(CORR12_GDS)

.PHONY: chip-1p2-on-1p1 chip-eco-1p2 chip-gds-1p2-stream
chip-eco-1p2:
	test -f $(CHIP_1P1_FINAL)/ddt_chip.odb || { echo "no release 1.1 layout in $(CHIP_1P1_FINAL): make chip-1p1 first"; exit 1; }
	ECO_STAGE=timing_eco_1p2 ECO_START=final_1p1 ECO_FINAL=$(CHIP_1P2_FINAL) ECO_NAME=timing12 \
		ECO_SIGNOFF=$(CHIP12_SIGNOFF) ECO_SIGNOFF_DEFINES="-D top=build/ddt_chip" \
		ECO_ROUNDS=$(CHIP_1P2_ECO_ROUNDS) ECO_TARGET=$(CHIP_1P2_ECO_TARGET) \
		ECO_MODES="func shift" ECO_SDC_func=$(PROJECT_ROOT)/constraints/ddt_chip_func.sdc \
		ECO_SDC_shift=$(CHIP12_SHIFT_SDC) \
		ECO_CORNERS="slow typ fast" ECO_SPEF_slow=slow_1p08V_125C ECO_SPEF_typ=typ_1p20V_25C ECO_SPEF_fast=fast_1p32V_m40C \
		ECO_LIBS_slow="$(CHIP_LIBS_slow)" ECO_LIBS_typ="$(CHIP_LIBS_typ)" ECO_LIBS_fast="$(CHIP_LIBS_fast)" \
		PROJECT_ROOT=$(PROJECT_ROOT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		CHIP_FLOW_DIR=$(PROJECT_ROOT)/flow/ddt_chip FASTROUTE_TCL=$(PROJECT_ROOT)/flow/ddt_chip/fastroute.tcl \
		MIN_ROUTING_LAYER=$(CHIP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(CHIP_MAX_ROUTING_LAYER) FILL_CELLS="$(CHIP_FILL_CELLS)" \
		bash $(PROJECT_ROOT)/tools/eco_rounds_1p1.sh

CHIP_1P2_INPUTS = $(addprefix $(CHIP_1P1_FINAL)/ddt_chip.,odb def v) \
	$(wildcard $(CORR12_VIEWS)/ddt_corr.lef $(CORR12_VIEWS)/ddt_corr_*.lib $(CORR12_VIEWS)/ddt_corr_views.sdc) \
	$(CORR12_GDS) $(PROJECT_ROOT)/constraints/ddt_chip_func.sdc $(CHIP12_SHIFT_SDC) \
	$(CHIP12_SIGNOFF) $(PROJECT_ROOT)/signoff/ddt_chip.limits.toml \
	$(PROJECT_ROOT)/tools/chip_1p2.mk $(PROJECT_ROOT)/tools/eco_rounds_1p1.sh \
	$(sort $(wildcard $(PROJECT_ROOT)/flow/ddt_chip/*.tcl $(PROJECT_ROOT)/flow/ddt_chip/*.py)) $(CHIP_STREAMS) $(CHIP_KLAYOUT_TECH)
CHIP_1P2_STAMP = $(BUILD)/stamps/chip-1p2.sha256

chip-1p2-on-1p1: chip-1p1 corr-1p2-views
	mkdir -p $(dir $(CHIP_1P2_STAMP))
	sha256sum $(CHIP_1P2_INPUTS) > $(CHIP_1P2_STAMP).new
	if cmp -s $(CHIP_1P2_STAMP).new $(CHIP_1P2_STAMP) && test -f $(CHIP_1P2_FINAL)/ddt_chip.gds; then \
		rm -f $(CHIP_1P2_STAMP).new; echo "release 1.2 partition on release 1.1's top: inputs unchanged, $(CHIP_1P2_FINAL) kept"; \
	else \
		rm -f $(CHIP_1P2_STAMP) && $(CHIP_1P2_MAKE) chip-eco-1p2 && $(CHIP_1P2_MAKE) chip-gds-1p2-stream \
		&& mv -f $(CHIP_1P2_STAMP).new $(CHIP_1P2_STAMP); \
	fi

chip-gds-1p2-stream:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) chip-gds-1p1-stream CHIP_1P1_FINAL=$(CHIP_1P2_FINAL) \
		CHIP_PARTITION_GDS=$(CORR12_GDS)
