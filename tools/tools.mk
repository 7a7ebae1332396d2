# SYNTHESIS, LAYOUT AND THE FLOW THAT DRIVES THEM
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BUILD = $(PROJECT_ROOT)/build

# CONTENT STAMPS
# A stage depends on a stamp that holds the checksums of its inputs. The stamp
# is rewritten only when a checksum changes, so new content reruns the stage
# and a new date alone does not.
STAMPS = $(BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

include $(PROJECT_ROOT)/tools/corr.mk
include $(PROJECT_ROOT)/tools/chip.mk
include $(PROJECT_ROOT)/tools/measure.mk
include $(PROJECT_ROOT)/tools/eqcheck.mk
include $(PROJECT_ROOT)/tools/handoff.mk

# FOUR-STATE SIMULATION
# The RTL from X with the kit's cell and memory models, timing checks off.
POPPY ?= poppy
XPROP_THREADS ?= 1
.PHONY: xprop-sim
xprop-sim:
	$(POPPY) sim -f $(XPROP_LIST) --top $(XPROP_TOP) --seed $(XPROP_SEED) -nospecify --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) > $(XPROP_LOG) 2>&1

# The tools come with the machine, not from a registry: stop at once if one is missing.
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
