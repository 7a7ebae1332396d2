PROJECT_ROOT := $(abspath .)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4

include tools/tools.mk

LEVELS = ddt_corr ddt_chip
SIGNOFF_OUT = build/signoff-ci

.PHONY: all lint lint-engines cases model-test bench function xprop scan-sim early floorplan-check flow routed layout-ci ci signoff pad-table clean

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

# FUNCTION: design, bench, coverage and mutants at both levels
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
bench:
	signoff lock
	signoff run signoff/ddt_corr.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_corr-bench
	signoff run signoff/ddt_chip.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_chip-bench

function:
	signoff lock
	signoff run signoff/ddt_corr.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ddt_corr-function
	signoff run signoff/ddt_chip.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ddt_chip-function

xprop:
	BUILD_DIR=$(PROJECT_ROOT)/build/xprop bash tests/xprop/run.sh

scan-sim: chip-final
	BUILD_DIR=$(PROJECT_ROOT)/build/scan THREADS=$(THREADS) bash tests/scan/run.sh

# LAYOUT THROUGH DETAILED ROUTING AND THE FINAL STAGE
flow: corr-final corr-views chip-final

early: flow
	signoff run signoff/ddt_corr.toml --early build/ddt_corr/ddt_corr_placed.def --out $(SIGNOFF_OUT)/ddt_corr-early
	signoff run signoff/ddt_chip.toml --early build/ddt_chip/ddt_chip_placed.def --out $(SIGNOFF_OUT)/ddt_chip-early

# Utilization is judged whole on the routed DEF; at placement only its maximum.
floorplan-check: flow
	$(PYTHON) flow/check_floorplan.py --stage placed flow/ddt_corr/targets.json build/ddt_corr/ddt_corr_placed.def
	$(PYTHON) flow/check_floorplan.py --stage routed flow/ddt_corr/targets.json build/ddt_corr/ddt_corr_routed.def
	$(PYTHON) flow/check_floorplan.py --stage placed flow/ddt_chip/targets.json build/ddt_chip/ddt_chip_placed.def
	$(PYTHON) flow/check_floorplan.py --stage routed flow/ddt_chip/targets.json build/ddt_chip/ddt_chip_routed.def

# Checks of the routed layouts: unconstrained endpoints, constraints that
# match nothing, illegal macros, unconnected supplies, unrouted nets, router
# violations and negative slack fail unless signoff/pending lists them.
ROUTED_CHECKS = placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions,clocks
routed: flow
	signoff run signoff/ddt_corr.toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/ddt_corr-routed
	signoff run signoff/ddt_chip.toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/ddt_chip-routed

layout-ci: flow early floorplan-check routed eqcheck

# The test command: what CI runs on every landing. The function checks and
# the layout run side by side; the layout ends with the equivalence of both
# levels' last netlists with the RTL.
# The two run as separate make calls, since the flow's own make does not
# take parallel jobs.
ci: model-test xprop
	mkdir -p build
	$(MAKE) function > build/ci-function.log 2>&1 & function_job=$$!; \
	$(MAKE) layout-ci; layout_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/ci-function.log; \
	echo "function checks: exit $$function_status, layout: exit $$layout_status"; \
	test $$function_status -eq 0 && test $$layout_status -eq 0

# The measurements read each level's extraction per corner: the partition's
# from its final stage, the top's from a sign-off run of it, named by $(1).
measure_parasitics = $(foreach corner,slow typ fast,MEASURE_CORR_SPEF_$(corner)=$(PROJECT_ROOT)/build/ddt_corr/final/ddt_corr_$(corner).spef) \
	MEASURE_CHIP_SPEF_slow=$(PROJECT_ROOT)/$(1)/slow_1p08V_125C.spef MEASURE_CHIP_SPEF_typ=$(PROJECT_ROOT)/$(1)/typ_1p20V_25C.spef \
	MEASURE_CHIP_SPEF_fast=$(PROJECT_ROOT)/$(1)/fast_1p32V_m40C.spef

# The whole sign-off of both levels, the partition first, from a clean
# checkout to GDS, with the project's own measurements and simulations.
# SIGNOFF_FLAGS=--release gives the release bars.
SIGNOFF_FLAGS ?=
signoff: model-test xprop chip-gds scan-sim floorplan-check
	signoff lock
	signoff run signoff/ddt_corr.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_corr
	signoff run signoff/ddt_chip.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_chip
	$(MAKE) measure eqcheck handoff $(call measure_parasitics,build/signoff/ddt_chip/parasitics)

# The pad table of the integration notes, from the top's final DEF. It reads
# what is built and builds nothing, so a missing DEF fails.
pad-table:
	$(PYTHON) flow/pad_table.py --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --out doc/pad_ring.rst \
		build/ddt_chip/final/ddt_chip.def

# RELEASE 1.1 SOURCES
# The release's RTL, model, bench and cases with the patches of eco/1.1.
ECO_SRC = build/eco/src
.PHONY: eco-src
eco-src:
	bash scripts/eco_src.sh $(ECO_SRC)

# The partition's functional ECO on the release database (make eco-corr).
include tools/eco.mk
include tools/chip_1p1.mk

clean:
	rm -rf build/ddt_corr build/ddt_chip build/xprop build/scan build/measure $(SIGNOFF_OUT)
