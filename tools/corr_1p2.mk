# RELEASE 1.2 PARTITION
# Release 1.2's sources are release 1.1's with the patches of eco/1.2 after
# those of eco/1.1, in a copy of their own, so that release 1.1's
# configurations still read release 1.1's. Its model and cases must equal
# release 1.1's, and its bench release 1.1's with the bench patch of eco/1.2
# alone. The partition is laid out anew from a synthesis of
# the copy with release 1.0's recipe, floorplan and pins, in its own folder.
ECO12_SRC = $(BUILD)/eco12/src
CORR12_BUILD = $(BUILD)/ddt_corr_1p2
CORR12_RTL = $(addprefix $(abspath $(ECO12_SRC))/,$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(ECO12_SRC)/designs/ddt_corr.json 2>/dev/null))
CORR12_CONFIG = $(PROJECT_ROOT)/flow/ddt_corr/config_1p2.mk
CORR12_INPUTS = $(PROJECT_ROOT)/flow/ddt_corr/config.mk $(PROJECT_ROOT)/flow/ddt_corr/pins_1p1.tsv \
	$(PROJECT_ROOT)/flow/ddt_corr/pins_1p2.tcl $(PROJECT_ROOT)/flow/ddt_corr/cts_1p2.tcl \
	$(PROJECT_ROOT)/flow/ddt_corr/scan_swap_1p2.tcl $(PROJECT_ROOT)/flow/ddt_corr/fanout_1p2.tcl \
	$(PROJECT_ROOT)/tools/corr_1p2.mk
# With a limit on the registers behind one clock gate, synthesis fills each
# gate up to the gate's own fanout of 8: release 1.2's 124 enables take
# 1,341 gates, against 2,172 without a limit, and any limit from 8 up gives
# the same netlist. The layout then joins the gates of each enable into one
# (flow/ddt_corr/fanout_1p2.tcl).
CORR12_CLOCK_GATE_MAX_BITS = 32
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# With one clock gate to an enable it took 0.58 to 0.60 ns, over the
# specification's 0.5 ns within a partition; bounded at 0.2 ns it builds
# 0.25 to 0.28 ns by its own report.
CORR12_CTS_SKEW_ARGS = -max_skew 0.2
CORR12_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) CORR_BUILD=$(CORR12_BUILD) \
	CORR_SOURCE=$(abspath $(ECO12_SRC)) CORR_RTL="$(CORR12_RTL)" CORR_CONFIG=$(CORR12_CONFIG) \
	CORR_EXTRA_INPUTS="$(CORR12_INPUTS)" CLOCK_GATE_MAX_BITS=$(CORR12_CLOCK_GATE_MAX_BITS) \
	CTS_SKEW_ARGS="$(CORR12_CTS_SKEW_ARGS)" \
	CORR_SYNTH_INPUTS=$(PROJECT_ROOT)/tools/corr_1p2.mk

.PHONY: eco12-src corr-1p2-synth corr-1p2-place corr-1p2 corr-1p2-views corr-1p2-timing
eco12-src: eco-src
	ECO_PATCHES="eco/1.1 eco/1.2" bash scripts/eco_src.sh $(ECO12_SRC)
	rm -rf $(BUILD)/eco12/bench && mkdir -p $(BUILD)/eco12/bench && cp -r $(ECO_SRC)/tb $(BUILD)/eco12/bench/
	patch -s -p1 -d $(BUILD)/eco12/bench --no-backup-if-mismatch < eco/1.2/bench-gating.patch
	diff -r -x __pycache__ $(BUILD)/eco12/bench/tb $(ECO12_SRC)/tb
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
