PROJECT_ROOT := $(abspath .)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4

include tools/tools.mk

LEVELS = ddt_corr ddt_chip
SIGNOFF_OUT = build/signoff-ci

.PHONY: all lint lint-engines cases model-test bench early floorplan-check flow ci signoff clean

all: flow

# RTL
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME -Wno-EOFNEWLINE -Wno-SPECIFYIGN \
		--top-module ddt_chip $(shell $(PYTHON) scripts/design_files.py designs/ddt_chip.json) \
		$(KIT_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
		$(KIT_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
		$(KIT_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
		$(KIT_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(KIT_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# The sizing parameter's range: the partition lints at one and three engines.
CORR_FILES = $(filter-out rtl/ddt_pkg.sv,$(shell $(PYTHON) scripts/design_files.py designs/ddt_corr.json))
lint-engines:
	for engines in 1 3; do \
		mkdir -p build/lint/engines$$engines; \
		sed "s/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $$engines;/" rtl/ddt_pkg.sv \
			> build/lint/engines$$engines/ddt_pkg.sv; \
		verilator --lint-only -Wno-fatal -Wno-DECLFILENAME -Wno-EOFNEWLINE -Wno-SPECIFYIGN \
			--top-module ddt_corr build/lint/engines$$engines/ddt_pkg.sv $(CORR_FILES) \
			$(KIT_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
			$(KIT_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
			$(KIT_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
			$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v || exit 1; \
	done

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) -m model.cases

model-test:
	$(PYTHON) -m unittest model.test_model

# FUNCTION: design and bench at both levels
bench:
	signoff lock
	signoff run signoff/ddt_corr.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_corr-function
	signoff run signoff/ddt_chip.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_chip-function

# LAYOUT AS FAR AS IT GOES
flow: corr-place chip-place

early: flow
	signoff run signoff/ddt_corr.toml --early build/ddt_corr/ddt_corr_placed.def --out $(SIGNOFF_OUT)/ddt_corr-early
	signoff run signoff/ddt_chip.toml --early build/ddt_chip/ddt_chip_placed.def --out $(SIGNOFF_OUT)/ddt_chip-early

floorplan-check: flow
	$(PYTHON) flow/check_floorplan.py flow/ddt_corr/targets.json build/ddt_corr/ddt_corr_placed.def
	$(PYTHON) flow/check_floorplan.py flow/ddt_chip/targets.json build/ddt_chip/ddt_chip_placed.def

# The test command: what CI runs on every landing.
ci: model-test bench flow early floorplan-check

clean:
	rm -rf build/ddt_corr build/ddt_chip $(SIGNOFF_OUT)
