# RELEASE 1.2 TOP
# The top keeps release 1.1's routed layout (build/ddt_chip/final_1p1) and
# takes release 1.2's partition views. The timing ECO rounds of release 1.1
# time it with those views, and add delay cells only where a hold miss calls
# for them; a first round with nothing short of the target keeps the layout
# as it is. The chip's GDS is streamed with release 1.2's partition stream
# into build/ddt_chip/final_1p2.
CORR12_VIEWS = $(CORR12_BUILD)/views
CORR12_GDS = $(CORR12_BUILD)/final/ddt_corr.gds
CHIP_1P2_FINAL = $(CHIP_BUILD)/final_1p2
CHIP_1P2_ECO_TARGET ?= 0.05
CHIP_1P2_ECO_ROUNDS ?= 4
CHIP_1P2_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) CHIP_PARTITION_VIEWS=$(CORR12_VIEWS) CHIP_PARTITION_STEP= \
	CHIP_PARTITION_GDS=$(CORR12_GDS)

.PHONY: chip-1p2 chip-eco-1p2 chip-gds-1p2-stream
chip-eco-1p2:
	test -f $(CHIP_1P1_FINAL)/ddt_chip.odb || { echo "no release 1.1 layout in $(CHIP_1P1_FINAL): make chip-1p1 first"; exit 1; }
	ECO_STAGE=timing_eco_1p2 ECO_START=final_1p1 ECO_FINAL=$(CHIP_1P2_FINAL) ECO_NAME=timing12 \
		ECO_SIGNOFF=$(PROJECT_ROOT)/signoff/ddt_chip_1p2.toml ECO_ROUNDS=$(CHIP_1P2_ECO_ROUNDS) ECO_TARGET=$(CHIP_1P2_ECO_TARGET) \
		ECO_MODES="func shift" ECO_SDC_func=$(PROJECT_ROOT)/constraints/ddt_chip_func.sdc \
		ECO_SDC_shift=$(PROJECT_ROOT)/constraints/ddt_chip_shift_1p1.sdc \
		ECO_CORNERS="slow typ fast" ECO_SPEF_slow=slow_1p08V_125C ECO_SPEF_typ=typ_1p20V_25C ECO_SPEF_fast=fast_1p32V_m40C \
		ECO_LIBS_slow="$(CHIP_LIBS_slow)" ECO_LIBS_typ="$(CHIP_LIBS_typ)" ECO_LIBS_fast="$(CHIP_LIBS_fast)" \
		PROJECT_ROOT=$(PROJECT_ROOT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		CHIP_FLOW_DIR=$(PROJECT_ROOT)/flow/ddt_chip FASTROUTE_TCL=$(PROJECT_ROOT)/flow/ddt_chip/fastroute.tcl \
		MIN_ROUTING_LAYER=$(CHIP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(CHIP_MAX_ROUTING_LAYER) FILL_CELLS="$(CHIP_FILL_CELLS)" \
		bash $(PROJECT_ROOT)/tools/eco_rounds_1p1.sh

# Both steps run again only when the content of what they read has changed.
CHIP_1P2_INPUTS = $(addprefix $(CHIP_1P1_FINAL)/ddt_chip.,odb def v) \
	$(wildcard $(CORR12_VIEWS)/ddt_corr.lef $(CORR12_VIEWS)/ddt_corr_*.lib $(CORR12_VIEWS)/ddt_corr_views.sdc) \
	$(CORR12_GDS) $(PROJECT_ROOT)/constraints/ddt_chip_func.sdc $(PROJECT_ROOT)/constraints/ddt_chip_shift_1p1.sdc \
	$(PROJECT_ROOT)/signoff/ddt_chip_1p2.toml $(PROJECT_ROOT)/signoff/ddt_chip.limits.toml \
	$(PROJECT_ROOT)/tools/chip_1p2.mk $(PROJECT_ROOT)/tools/eco_rounds_1p1.sh \
	$(sort $(wildcard $(PROJECT_ROOT)/flow/ddt_chip/*.tcl $(PROJECT_ROOT)/flow/ddt_chip/*.py)) $(CHIP_STREAMS) $(CHIP_KLAYOUT_TECH)
CHIP_1P2_STAMP = $(BUILD)/stamps/chip-1p2.sha256

chip-1p2: chip-1p1 corr-1p2-views
	mkdir -p $(dir $(CHIP_1P2_STAMP))
	sha256sum $(CHIP_1P2_INPUTS) > $(CHIP_1P2_STAMP).new
	if cmp -s $(CHIP_1P2_STAMP).new $(CHIP_1P2_STAMP) && test -f $(CHIP_1P2_FINAL)/ddt_chip.gds; then \
		rm -f $(CHIP_1P2_STAMP).new; echo "release 1.2 top: inputs unchanged, $(CHIP_1P2_FINAL) kept"; \
	else \
		rm -f $(CHIP_1P2_STAMP) && $(CHIP_1P2_MAKE) chip-eco-1p2 && $(CHIP_1P2_MAKE) chip-gds-1p2-stream \
		&& mv -f $(CHIP_1P2_STAMP).new $(CHIP_1P2_STAMP); \
	fi

chip-gds-1p2-stream:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) chip-gds-1p1-stream CHIP_1P1_FINAL=$(CHIP_1P2_FINAL) \
		CHIP_PARTITION_GDS=$(CORR12_GDS)
