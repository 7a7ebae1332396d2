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

include $(PROJECT_ROOT)/tools/corr.mk
include $(PROJECT_ROOT)/tools/chip.mk

# The tools come with the machine, not from a registry: stop at once if one is missing.
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
