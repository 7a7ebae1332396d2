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
