# RELEASE 1.2 PARTITION
# Release 1.2's sources are release 1.1's with the patches of eco/1.2 after
# those of eco/1.1, in a copy of their own, so that release 1.1's
# configurations still read release 1.1's. Its bench, model and cases must
# equal release 1.1's. The partition is laid out anew from a synthesis of
# the copy with release 1.0's recipe, floorplan and pins, in its own folder.
ECO12_SRC = $(BUILD)/eco12/src
CORR12_BUILD = $(BUILD)/ddt_corr_1p2
CORR12_RTL = $(addprefix $(abspath $(ECO12_SRC))/,$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(ECO12_SRC)/designs/ddt_corr.json 2>/dev/null))
CORR12_CONFIG = $(PROJECT_ROOT)/flow/ddt_corr/config_1p2.mk
CORR12_INPUTS = $(PROJECT_ROOT)/flow/ddt_corr/config.mk $(PROJECT_ROOT)/flow/ddt_corr/pins_1p1.tsv \
	$(PROJECT_ROOT)/flow/ddt_corr/pins_1p2.tcl $(PROJECT_ROOT)/flow/ddt_corr/cts_1p2.tcl
# Synthesis puts up to 32 registers behind one clock gate, where the cells'
# drive alone stops at 8. Without the limit release 1.2's enables took 2,068
# gates, each with a tie cell, against release 1.1's 1,292, and the routed
# utilization rose to 65.1%; with it they take 1,278 and leave 63.4%.
CORR12_CLOCK_GATE_MAX_BITS = 32
CORR12_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) CORR_BUILD=$(CORR12_BUILD) \
	CORR_SOURCE=$(abspath $(ECO12_SRC)) CORR_RTL="$(CORR12_RTL)" CORR_CONFIG=$(CORR12_CONFIG) \
	CORR_EXTRA_INPUTS="$(CORR12_INPUTS)" CLOCK_GATE_MAX_BITS=$(CORR12_CLOCK_GATE_MAX_BITS) \
	CORR_SYNTH_INPUTS=$(PROJECT_ROOT)/tools/corr_1p2.mk

.PHONY: eco12-src corr-1p2-synth corr-1p2-place corr-1p2 corr-1p2-views corr-1p2-timing
eco12-src: eco-src
	ECO_PATCHES="eco/1.1 eco/1.2" bash scripts/eco_src.sh $(ECO12_SRC)
	diff -r -x __pycache__ $(ECO_SRC)/tb $(ECO12_SRC)/tb
	diff -r -x __pycache__ $(ECO_SRC)/model $(ECO12_SRC)/model
	diff -r -x __pycache__ $(ECO_SRC)/tests/cases $(ECO12_SRC)/tests/cases

corr-1p2-synth: eco12-src
	$(CORR12_MAKE) corr-synth

corr-1p2-place: eco12-src
	$(CORR12_MAKE) corr-place

corr-1p2: eco12-src
	$(CORR12_MAKE) corr-final

corr-1p2-views: corr-1p2
	$(CORR12_MAKE) corr-views

corr-1p2-timing: corr-1p2
	$(CORR12_MAKE) corr-timing
