PROJECT_ROOT := $(abspath .)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 4

include tools/tools.mk

LEVELS = ddt_corr ddt_chip
SIGNOFF_OUT = build/signoff-ci

.PHONY: all lint lint-engines cases model-test bench function xprop scan-sim early floorplan-check flow routed layout-ci ci signoff-1.0 pad-table clean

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

# FUNCTION
# Release 1.0's bench at both levels (make bench), and what CI runs: design,
# bench, coverage and mutants at both levels of release 1.2, the bench of
# release 1.1 (its patched copy) at both levels, and release 1.2's unit
# benches. Release 1.0's own function checks are make function-1.0.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
bench:
	signoff lock
	signoff run signoff/ddt_corr.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_corr-bench
	signoff run signoff/ddt_chip.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_chip-bench

.PHONY: function-1.0
function-1.0:
	signoff lock
	signoff run signoff/ddt_corr.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ddt_corr-function
	signoff run signoff/ddt_chip.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ddt_chip-function

function:
	signoff lock
	$(MAKE) eco12-src unit-1p2
	signoff run signoff/ddt_corr_1p2.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ddt_corr_1p2-function
	signoff run signoff/ddt_chip_1p2.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ddt_chip_1p2-function
	signoff run signoff/ddt_corr_1p1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_corr_1p1-bench
	signoff run signoff/ddt_chip_1p1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ddt_chip_1p1-bench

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

# CI lays out release 1.2, the delivered release, at both levels through
# detailed routing, the final stage and the top's timing ECO, and judges its
# layouts with release 1.2's configurations: the early checks on the placed
# DEFs, the floorplan check on the placed and routed DEFs, the routed checks,
# and the equivalence of both final netlists with release 1.2's RTL.
layout-ci: corr-1p2 chip-1p2-final early-1p2 floorplan-check-1p2 routed-1p2 eqcheck-1p2

# The test command: what CI runs on every landing. The function checks and
# the layout run side by side.
# The two run as separate make calls, since the flow's own make does not
# take parallel jobs.
ci: model-test-1p2 xprop-1p2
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

# RELEASE 1.0 SIGN-OFF
# The whole sign-off of release 1.0 at both levels, the partition first, from
# a clean checkout to GDS, with the project's own measurements and
# simulations. SIGNOFF_FLAGS=--release gives the release bars. Its hand-off
# views go to build/handoff-1.0 unless HANDOFF names a folder.
SIGNOFF_FLAGS ?=
signoff-1.0: HANDOFF = $(PROJECT_ROOT)/build/handoff-1.0
signoff-1.0: model-test xprop chip-gds scan-sim floorplan-check
	signoff lock
	signoff run signoff/ddt_corr.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_corr
	signoff run signoff/ddt_chip.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_chip
	$(MAKE) measure eqcheck handoff $(call measure_parasitics,build/signoff/ddt_chip/parasitics) HANDOFF=$(HANDOFF)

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
include tools/corr_1p2.mk
include tools/chip_1p2.mk

# RELEASE 1.1 SIGN-OFF
# Release 1.0's databases as make builds them, the partition's functional ECO
# (eco-corr) and the top's capture-cycle ECO on it (chip-1p1), then the
# model's self-tests and the four-state simulation on the patched sources,
# the scan shift simulation and the floorplan check on the ECO layouts, both
# sign-off runs of release 1.1, the project's own measurements, the
# equivalence checks and the hand-off views of the ECO databases (into
# build/handoff-1.1 unless HANDOFF names a folder).
.PHONY: signoff-1.1 model-test-1p1 xprop-1p1 scan-sim-1p1 floorplan-check-1p1 measure-1p1 eqcheck-1p1 handoff-1p1
signoff-1.1: HANDOFF = $(PROJECT_ROOT)/build/handoff-1.1
signoff-1.1: model-test-1p1 xprop-1p1 eco-corr chip-1p1 scan-sim-1p1 floorplan-check-1p1
	signoff lock
	signoff run signoff/ddt_corr_1p1.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_corr_1p1
	signoff run signoff/ddt_chip_1p1.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_chip_1p1
	$(MAKE) measure-1p1 eqcheck-1p1 handoff-1p1 HANDOFF=$(HANDOFF)

model-test-1p1: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m unittest model.test_model

xprop-1p1: eco-src
	BUILD_DIR=$(PROJECT_ROOT)/build/xprop_1p1 RTL_SOURCE=$(abspath $(ECO_SRC)) bash tests/xprop/run.sh

scan-sim-1p1: chip-1p1
	BUILD_DIR=$(PROJECT_ROOT)/build/scan_1p1 THREADS=$(THREADS) CHIP_NETLIST=$(CHIP_1P1_FINAL)/ddt_chip.v \
		CORR_NETLIST=$(ECO_CORR_FINAL)/ddt_corr.v bash tests/scan/run.sh

# Both ECOs keep the placement of every cell that they did not add, so the
# placed DEFs are release 1.0's; the routed DEFs are the ECOs' final ones,
# and the top's is read with the ECO partition's abstract. The top's final
# DEF has its port pins over the pad cells, not on the bond pads, so it is
# judged by the final DEF's check.
floorplan-check-1p1: chip-1p1
	$(PYTHON) flow/check_floorplan.py --stage placed flow/ddt_corr/targets.json build/ddt_corr/ddt_corr_placed.def
	$(PYTHON) flow/check_floorplan.py --stage routed flow/ddt_corr/targets.json build/eco/ddt_corr/final/ddt_corr.def
	$(PYTHON) flow/check_floorplan.py --stage placed flow/ddt_chip/targets.json build/ddt_chip/ddt_chip_placed.def
	PARTITION_LEF=$(ECO_CORR_VIEWS)/ddt_corr.lef \
		$(PYTHON) flow/check_floorplan_1p1.py flow/ddt_chip/targets.json build/ddt_chip/final_1p1/ddt_chip.def

# Measurements on the ECO databases: the partition's extraction from its final
# stage, the top's from its sign-off run.
MEASURE_1P1 = MEASURE_BUILD=$(PROJECT_ROOT)/build/measure_1p1 \
	MEASURE_CORR_DB=$(ECO_CORR_DB) MEASURE_CHIP_DB=$(CHIP_1P1_FINAL)/ddt_chip.odb MEASURE_CORR_VIEWS=$(ECO_CORR_VIEWS) \
	$(foreach corner,slow typ fast,MEASURE_CORR_SPEF_$(corner)=$(ECO_CORR_FINAL)/ddt_corr_$(corner).spef) \
	$(foreach corner,slow typ fast,MEASURE_CHIP_SPEF_$(corner)=$(PROJECT_ROOT)/build/signoff/ddt_chip_1p1/parasitics/$(CELL_CORNER_$(corner)).spef)
measure-1p1:
	$(MAKE) measure $(MEASURE_1P1)

# The partition's ECO netlist against the patched RTL and its synthesis, and
# the top's netlist against the patched RTL with the partition as a box.
EQ_1P1_CHIP_RTL = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) scripts/design_files.py designs/ddt_chip_1p1.json))
eqcheck-1p1:
	$(MAKE) $(ECO_EQ_RTL)/status.txt $(ECO_EQ_SYNTH)/status.txt
	$(MAKE) eqcheck-chip EQ_CHIP=$(EQ_BUILD)/ddt_chip_1p1 EQ_CHIP_NETLIST=$(CHIP_1P1_FINAL)/ddt_chip.v \
		EQ_CHIP_RTL="$(EQ_1P1_CHIP_RTL)"

# Hand-off views of the ECO databases, with the manifest of both 1.1 runs.
handoff-1p1:
	$(MAKE) handoff HANDOFF_CORR_DB=$(ECO_CORR_DB) HANDOFF_CORR_FINAL=$(ECO_CORR_FINAL) HANDOFF_CORR_VIEWS=$(ECO_CORR_VIEWS) \
		HANDOFF_CHIP_FINAL=$(CHIP_1P1_FINAL) CHIP_PARTITION_VIEWS=$(ECO_CORR_VIEWS) CHIP_PARTITION_STEP= \
		HANDOFF_CHIP_SDC_shift=$(PROJECT_ROOT)/constraints/ddt_chip_shift_1p1.sdc \
		HANDOFF_CHIP_PARASITICS=$(PROJECT_ROOT)/build/signoff/ddt_chip_1p1/parasitics \
		HANDOFF_CORR_REPORT=$(PROJECT_ROOT)/build/signoff/ddt_corr_1p1/report.json \
		HANDOFF_CHIP_REPORT=$(PROJECT_ROOT)/build/signoff/ddt_chip_1p1/report.json

# RELEASE 1.2 SIGN-OFF
# Release 1.0's layouts, whose final DEFs are the starts of both frozen
# checks (flow), release 1.2's partition and top laid out anew from the
# patched sources (corr-1p2, chip-1p2), then the model's self-tests, the
# four-state simulation and the unit benches on the 1.2 sources, the scan
# shift simulation and the floorplan check on the 1.2 layouts, both sign-off
# runs of release 1.2, the project's own measurements, the equivalence
# checks, the hand-off views and the clock tables (into build/handoff unless
# HANDOFF names a folder).
.PHONY: signoff model-test-1p2 xprop-1p2 unit-1p2 scan-sim-1p2 floorplan-check-1p2 measure-1p2 eqcheck-1p2 handoff-1p2
.PHONY: early-1p2 routed-1p2 clock-tables-1p2 clock-tables
signoff: HANDOFF = $(PROJECT_ROOT)/build/handoff
signoff: model-test-1p2 xprop-1p2 unit-1p2 flow corr-1p2 chip-1p2 scan-sim-1p2 floorplan-check-1p2
	signoff lock
	signoff run signoff/ddt_corr_1p2.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_corr_1p2
	signoff run signoff/ddt_chip_1p2.toml $(SIGNOFF_FLAGS) --out build/signoff/ddt_chip_1p2
	$(MAKE) measure-1p2 eqcheck-1p2 handoff-1p2 HANDOFF=$(HANDOFF)
	$(MAKE) clock-tables-1p2 CLOCK_TABLES_DOC=$(HANDOFF)/clock_tables.rst CLOCK_TABLES_COMMAND='make signoff'

model-test-1p2: eco12-src
	cd $(ECO12_SRC) && $(PYTHON) -m unittest model.test_model

xprop-1p2: eco12-src
	BUILD_DIR=$(PROJECT_ROOT)/build/xprop_1p2 RTL_SOURCE=$(abspath $(ECO12_SRC)) bash tests/xprop/run.sh

# Release 1.1's sources with only the power patches of release 1.2 (01 to
# 03), in a copy of their own. Patches 04 to 08 change function on purpose,
# so the lock-step bench compares this copy, not release 1.2's, with release
# 1.1.
ECO12P_SRC = build/eco12p/src
ECO12P_PATCHES = eco/1.2/01-lag-bank.patch eco/1.2/02-working-position.patch eco/1.2/03-pass-length.patch
.PHONY: eco12p-src
eco12p-src: eco-src
	ECO_PATCHES="eco/1.1 $(ECO12P_PATCHES)" bash scripts/eco_src.sh $(ECO12P_SRC)

# Unit benches of release 1.2's sources: the translated noise field above its
# exponent 0 against the model, the engine's own bench, the power patches
# alone (the copy above) in lock step with release 1.1 at the engine and the
# partition, each lock-step and noise field bench with its planted faults,
# the chip's status words and stopped engines at its pins, and the
# partition's seed-load, record, slot-number and reset rules at one to three
# engines. The engine's bench runs from release 1.2's copy so that it builds
# that copy's RTL; no patch touches tests/unit/engine, so the copy holds the
# bench as it stands here, with the engine's load and seed ports of release
# 1.2.
unit-1p2: eco12-src eco12p-src
	RTL_DIR=$(abspath $(ECO12_SRC))/rtl MODEL_DIR=$(abspath $(ECO12_SRC))/model \
		BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/noise_field sh tests/unit/noise_field/run.sh
	RTL_DIR=$(abspath $(ECO12_SRC))/rtl MODEL_DIR=$(abspath $(ECO12_SRC))/model \
		BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/noise_field_faults sh tests/unit/noise_field/faults.sh
	RTL_1P1=$(abspath $(ECO_SRC))/rtl RTL_1P2=$(abspath $(ECO12P_SRC))/rtl \
		BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/lockstep sh tests/unit/lockstep/run.sh
	RTL_1P1=$(abspath $(ECO_SRC))/rtl RTL_1P2=$(abspath $(ECO12P_SRC))/rtl \
		BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/lockstep_faults sh tests/unit/lockstep/faults.sh
	BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/engine sh $(ECO12_SRC)/tests/unit/engine/run.sh
	RTL_DIR=$(abspath $(ECO12_SRC))/rtl BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/chip_rules \
		bash tests/unit/chip_rules/run.sh
	RTL_DIR=$(abspath $(ECO12_SRC))/rtl BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/chip_gating \
		THREADS=$(THREADS) bash tests/unit/chip_gating/run.sh
	RTL_DIR=$(abspath $(ECO12_SRC))/rtl MODEL_DIR=$(abspath $(ECO12_SRC))/model \
		BUILD_DIR=$(PROJECT_ROOT)/build/unit_1p2/partition_rules sh tests/unit/partition_rules/run.sh

CORR12_DB = $(CORR12_BUILD)/orfs/results/ihp-sg13g2/ddt_corr/base/6_final.odb
CORR12_FINAL = $(CORR12_BUILD)/final

# Release 1.2's partition on release 1.1's top (chip-1p2-on-1p1): where the
# top's timing ECO changes nothing, that top is release 1.1's final layout
# byte for byte, and this comparison stood in for sign-off's frozen check,
# which refuses a start equal to the final layout.
.PHONY: chip-1p2-unchanged
chip-1p2-unchanged: chip-1p2-on-1p1
	if test -s $(CHIP_1P2_FINAL)/eco_changes.tsv; then \
		echo "release 1.2 partition on release 1.1's top: the timing ECO changed the layout"; \
	else \
		cmp $(CHIP_1P1_FINAL)/ddt_chip.def $(CHIP_1P2_FINAL)/ddt_chip.def \
		&& cmp $(CHIP_1P1_FINAL)/ddt_chip.v $(CHIP_1P2_FINAL)/ddt_chip.v \
		&& echo "release 1.2 partition on release 1.1's top: no ECO change, DEF and netlist equal to release 1.1's final top"; \
	fi

scan-sim-1p2: chip-1p2-final
	BUILD_DIR=$(PROJECT_ROOT)/build/scan_1p2 THREADS=$(THREADS) CHIP_NETLIST=$(CHIP12_FINAL)/ddt_chip.v \
		CORR_NETLIST=$(CORR12_FINAL)/ddt_corr.v CORR_LEF=$(CORR12_VIEWS)/ddt_corr.lef bash tests/scan/run.sh

# Both levels are judged on their own placed and routed DEFs; the top's
# DEFs are read with release 1.2's partition abstract.
floorplan-check-1p2: chip-1p2-final
	$(PYTHON) flow/check_floorplan.py --stage placed flow/ddt_corr/targets_1p2.json $(CORR12_BUILD)/ddt_corr_placed.def
	$(PYTHON) flow/check_floorplan.py --stage routed flow/ddt_corr/targets_1p2.json $(CORR12_BUILD)/ddt_corr_routed.def
	PARTITION_LEF=$(CORR12_VIEWS)/ddt_corr.lef \
		$(PYTHON) flow/check_floorplan.py --stage placed flow/ddt_chip/targets.json $(CHIP12_BUILD)/ddt_chip_placed.def
	PARTITION_LEF=$(CORR12_VIEWS)/ddt_corr.lef \
		$(PYTHON) flow/check_floorplan.py --stage routed flow/ddt_chip/targets.json $(CHIP12_BUILD)/ddt_chip_routed.def

early-1p2: chip-1p2-final
	signoff run signoff/ddt_corr_1p2.toml --early $(CORR12_BUILD)/ddt_corr_placed.def --out $(SIGNOFF_OUT)/ddt_corr_1p2-early
	signoff run signoff/ddt_chip_1p2.toml --early $(CHIP12_BUILD)/ddt_chip_placed.def --out $(SIGNOFF_OUT)/ddt_chip_1p2-early

routed-1p2: chip-1p2-final
	signoff run signoff/ddt_corr_1p2.toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/ddt_corr_1p2-routed
	signoff run signoff/ddt_chip_1p2.toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/ddt_chip_1p2-routed

MEASURE_1P2 = MEASURE_BUILD=$(PROJECT_ROOT)/build/measure_1p2 CHIP_SDC=$(CHIP12_SDC) \
	MEASURE_CORR_DB=$(CORR12_DB) MEASURE_CHIP_DB=$(CHIP12_FINAL)/ddt_chip.odb MEASURE_CORR_VIEWS=$(CORR12_VIEWS) \
	$(foreach corner,slow typ fast,MEASURE_CORR_SPEF_$(corner)=$(CORR12_FINAL)/ddt_corr_$(corner).spef) \
	$(foreach corner,slow typ fast,MEASURE_CHIP_SPEF_$(corner)=$(PROJECT_ROOT)/build/signoff/ddt_chip_1p2/parasitics/$(CELL_CORNER_$(corner)).spef)
measure-1p2:
	$(MAKE) measure $(MEASURE_1P2)

# The partition's netlist against release 1.2's RTL, and the top's against
# release 1.2's RTL with the partition as a box.
EQ_1P2_CHIP_RTL = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) scripts/design_files.py designs/ddt_chip_1p2.json))
eqcheck-1p2: eco12-src
	$(CORR12_MAKE) eqcheck-corr EQ_CORR=$(EQ_BUILD)/ddt_corr_1p2
	$(MAKE) eqcheck-chip EQ_CHIP=$(EQ_BUILD)/ddt_chip_1p2 EQ_CHIP_NETLIST=$(CHIP12_FINAL)/ddt_chip.v \
		EQ_CHIP_RTL="$(EQ_1P2_CHIP_RTL)"

handoff-1p2:
	$(MAKE) handoff HANDOFF_CORR_DB=$(CORR12_DB) HANDOFF_CORR_FINAL=$(CORR12_FINAL) HANDOFF_CORR_VIEWS=$(CORR12_VIEWS) \
		CHIP_BUILD=$(CHIP12_BUILD) HANDOFF_CHIP_FINAL=$(CHIP12_FINAL) CHIP_PARTITION_VIEWS=$(CORR12_VIEWS) CHIP_PARTITION_STEP= \
		HANDOFF_CHIP_SDC_func=$(CHIP12_SDC) HANDOFF_CHIP_SDC_shift=$(CHIP12_SHIFT_SDC) \
		HANDOFF_CHIP_PARASITICS=$(PROJECT_ROOT)/build/signoff/ddt_chip_1p2/parasitics \
		HANDOFF_CORR_REPORT=$(PROJECT_ROOT)/build/signoff/ddt_corr_1p2/report.json \
		HANDOFF_CHIP_REPORT=$(PROJECT_ROOT)/build/signoff/ddt_chip_1p2/report.json

# CLOCK TABLES
# Release 1.2's tables from both levels' final databases, the partition's
# final-stage extraction and the top's sign-off extraction, with both
# sign-off runs of release 1.2 named in the source section. make signoff
# writes them into the hand-off folder, and make clock-tables into
# doc/clock_tables.rst; both read what is built and build nothing.
# CLOCK_TABLES_1P2_CHIP and CLOCK_TABLES_1P2_CORR may name other sign-off
# runs of the same layouts, such as runs of the routed checks alone.
CLOCK_TABLES_1P2_CHIP ?= $(PROJECT_ROOT)/build/signoff/ddt_chip_1p2
CLOCK_TABLES_1P2_CORR ?= $(PROJECT_ROOT)/build/signoff/ddt_corr_1p2
clock-tables-1p2:
	$(MAKE) clock-tables-write MEASURE_BUILD=$(PROJECT_ROOT)/build/measure_1p2 CHIP_SDC=$(CHIP12_SDC) \
		CORR_BUILD=$(CORR12_BUILD) CHIP_BUILD=$(CHIP12_BUILD) \
		CLOCK_TABLES_SIGNOFF=$(abspath $(CLOCK_TABLES_1P2_CHIP)) CLOCK_TABLES_CORR_SIGNOFF=$(abspath $(CLOCK_TABLES_1P2_CORR))

clock-tables:
	$(MAKE) clock-tables-1p2 CLOCK_TABLES_DOC=$(PROJECT_ROOT)/doc/clock_tables.rst

clean:
	rm -rf build/ddt_corr build/ddt_chip build/xprop build/scan build/measure $(SIGNOFF_OUT)

# The partition ECO's [frozen] table, from its layout log and plan report.
.PHONY: eco-frozen
eco-frozen:
	$(PYTHON) scripts/eco_frozen.py --log build/eco/ddt_corr/results/eco.log --plan build/eco/ddt_corr/work/plan.rpt \
		--out signoff/ddt_corr_1p1.frozen.toml
