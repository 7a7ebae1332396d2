# MEASUREMENTS
# The inputs default to both levels' final databases. Before routing, name
# earlier ones: an empty SPEF then takes the placement estimate of a single
# level, and a SPEF of none times a flat chip without wires, which fails.
#   make measure-corr-clock MEASURE_CORR_DB=$(CORR_RESULTS)/4_cts.odb MEASURE_CORR_SPEF=
MEASURE_THREADS ?= 2
MEASURE_BUILD ?= $(BUILD)/measure
MEASURE_SCRIPTS = $(PROJECT_ROOT)/flow/measure
MEASURE_LAYOUT = $(LAYPNR) -threads $(MEASURE_THREADS) -exit -no_init

MEASURE_CORR_DB ?= $(CORR_RESULTS)/6_final.odb
MEASURE_CORR_SPEF ?= $(CORR_RESULTS)/6_final.spef
MEASURE_CHIP_DB ?= $(CHIP_BUILD)/final/ddt_chip.odb
MEASURE_CHIP_SPEF ?= $(CHIP_RESULTS)/6_final.spef
# Each corner may have its own extraction, as sign-off makes them.
MEASURE_CORR_SPEF_slow ?= $(MEASURE_CORR_SPEF)
MEASURE_CORR_SPEF_typ ?= $(MEASURE_CORR_SPEF)
MEASURE_CORR_SPEF_fast ?= $(MEASURE_CORR_SPEF)
MEASURE_CHIP_SPEF_slow ?= $(MEASURE_CHIP_SPEF)
MEASURE_CHIP_SPEF_typ ?= $(MEASURE_CHIP_SPEF)
MEASURE_CHIP_SPEF_fast ?= $(MEASURE_CHIP_SPEF)
MEASURE_FLAT_SDC ?= $(CHIP_SDC)
MEASURE_CORR_NETLIST = $(MEASURE_BUILD)/netlist/ddt_corr.v
MEASURE_CHIP_NETLIST = $(MEASURE_BUILD)/netlist/ddt_chip.v
MEASURE_CORR_VIEWS ?= $(CORR_VIEWS)
MEASURE_PARTITIONS ?= u_corr0 u_corr1 u_corr2 u_corr3
MEASURE_CORR_TREE_BUILT ?= 1
MEASURE_CHIP_TREE_BUILT ?= 1
MEASURE_VCD ?=
MEASURE_VCD_SCOPE ?=

# Counts of gates come from the RTL's package, so that a gate lost in the
# layout fails the clock measurement.
MEASURE_ENGINES := $(shell sed -n 's/.*localparam int ENGINES = \([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/ddt_pkg.sv)
MEASURE_CORRS := $(shell sed -n 's/.*localparam int CORRS = \([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/ddt_pkg.sv)

# Specification's targets
MEASURE_TARGETS = MEASURE_PERIOD=7.82 MEASURE_INSERTION_MAX=5.9 MEASURE_PARTITION_SKEW_MAX=0.5 \
	MEASURE_CORE_SKEW_MAX=0.8 MEASURE_ENTRY_SPREAD_MAX=0.15 MEASURE_TARGET_CORNER=slow
MEASURE_RAIL_LIMIT ?= 3
MEASURE_SUPPLY_V ?= 1.2
MEASURE_FEED_PITCH ?= 100.8

# Libraries by corner
IO_CORNER_slow = slow_1p08V_3p0V_125C
IO_CORNER_typ = typ_1p2V_3p3V_25C
IO_CORNER_fast = fast_1p32V_3p6V_m40C
measure_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib
measure_srams = $(foreach name,$(2),$(SRAM_DIR)/lib/$(name)_$(SRAM_CORNER_$(1)).lib)
measure_corr_libs = $(call measure_cells,$(1)) $(call measure_srams,$(1),$(CORR_SRAMS))
measure_chip_libs = $(call measure_cells,$(1)) $(PLATFORM_DIR)/lib/sg13g2_io_$(IO_CORNER_$(1)).lib \
	$(call measure_srams,$(1),$(CORR_SRAMS) $(CHIP_SRAMS))
MEASURE_PHYSICAL = bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* \
	sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

measure_corr_level = MEASURE_DB=$(MEASURE_CORR_DB) MEASURE_SPEF="$(filter-out none,$(MEASURE_CORR_SPEF_$(1)))" \
	MEASURE_SDC=$(CORR_SDC) MEASURE_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl
measure_flat = MEASURE_NETLISTS="$(MEASURE_CHIP_NETLIST) $(MEASURE_CORR_NETLIST)" MEASURE_TOP=ddt_chip \
	MEASURE_TOP_SPEF="$(MEASURE_CHIP_SPEF_$(1))" MEASURE_PART_SPEF="$(MEASURE_CORR_SPEF_$(1))" \
	MEASURE_PART_PATHS="$(MEASURE_PARTITIONS)" MEASURE_PHYSICAL_CELLS="$(MEASURE_PHYSICAL)" MEASURE_PAD_CELLS='sg13g2_IOPad* bondpad_*'
MEASURE_CORR_GATES = MEASURE_REGIONAL_COUNT=0 MEASURE_ENTRY_COUNT=0 \
	MEASURE_ENGINE_GATES='g_engine*.u_gate.u_cell' MEASURE_ENGINE_COUNT=$(MEASURE_ENGINES)
MEASURE_CHIP_GATES = MEASURE_REGIONAL_GATES='u_clock_ctrl.*u_gate*.u_cell' MEASURE_REGIONAL_COUNT=$(shell expr $(MEASURE_CORRS) + 3) \
	MEASURE_ENTRY_GATES='u_clock_ctrl.g_part*.u_gate.u_cell' MEASURE_ENTRY_COUNT=$(MEASURE_CORRS) \
	MEASURE_ENGINE_GATES='u_corr*/g_engine*.u_gate.u_cell' MEASURE_ENGINE_COUNT=$(shell expr $(MEASURE_CORRS) \* $(MEASURE_ENGINES))

# One session a corner: both corners run, and the target fails if either
# failed. $(1) names the report, $(2) the script, $(3) and $(4) the
# functions that give a corner's settings and libraries, $(5) the other
# settings and $(6) the corner.
measure_corner = env MEASURE_CORNER=$(6) MEASURE_REPORT=$(MEASURE_BUILD)/$(1)_$(6).rpt $(call $(3),$(6)) $(5) \
	MEASURE_LIBS="$(call $(4),$(6))" $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/$(2) > $(MEASURE_BUILD)/$(1)_$(6).log 2>&1; \
	result=$$?; tail -1 $(MEASURE_BUILD)/$(1)_$(6).log | sed 's/^/$(1) $(6): /'; [ $$result -eq 0 ]
measure_corners = status=0; \
	{ $(call measure_corner,$(1),$(2),$(3),$(4),$(5),slow); } || status=1; \
	{ $(call measure_corner,$(1),$(2),$(3),$(4),$(5),fast); } || status=1; \
	exit $$status

.PHONY: measure measure-corr-clock measure-netlists measure-chip-clock measure-flat measure-corr-ir measure-ir

measure: measure-corr-clock measure-chip-clock measure-flat measure-ir

measure-corr-clock:
	mkdir -p $(MEASURE_BUILD)
	@$(call measure_corners,corr_clock,clock.tcl,measure_corr_level,measure_corr_libs,$(MEASURE_CORR_GATES) $(MEASURE_TARGETS))

# NETLISTS FOR FLAT TIMING
# Written afresh from the databases named on every run, so that flat timing
# reads the same layout as the other measurements whatever the files' dates.
measure-netlists:
	mkdir -p $(MEASURE_BUILD)/netlist
	MEASURE_DB=$(MEASURE_CORR_DB) MEASURE_NETLIST=$(MEASURE_CORR_NETLIST) $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/netlist.tcl \
		> $(MEASURE_CORR_NETLIST).log 2>&1 || { tail -5 $(MEASURE_CORR_NETLIST).log; exit 1; }
	MEASURE_DB=$(MEASURE_CHIP_DB) MEASURE_NETLIST=$(MEASURE_CHIP_NETLIST) $(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/netlist.tcl \
		> $(MEASURE_CHIP_NETLIST).log 2>&1 || { tail -5 $(MEASURE_CHIP_NETLIST).log; exit 1; }

# The chip's clock targets need every flop, so they are measured on the
# flat chip, partitions included, not on the partitions' timing models.
measure-chip-clock: measure-netlists
	@$(call measure_corners,chip_clock,clock.tcl,measure_flat,measure_chip_libs,MEASURE_SDC=$(CHIP_SDC) $(MEASURE_CHIP_GATES) $(MEASURE_TARGETS))

# MEASURE_FLAT_SDC may name the shift mode's constraints.
measure-flat: measure-netlists
	@$(call measure_corners,flat,flat.tcl,measure_flat,measure_chip_libs,MEASURE_SDC=$(MEASURE_FLAT_SDC))

# POWER GRID
# Power at the typical corner. The partition is fed where the top's
# TopMetal2 stripes cross its straps, and each partition instance at the top
# draws the partition's own power. The chip's rails are fed at the bond pads
# of their own supply pad cells, named here by net.
MEASURE_SUPPLY_PADS ?= VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss
MEASURE_GRID_COMMON = MEASURE_NETS="VDD VSS" MEASURE_SUPPLY_V=$(MEASURE_SUPPLY_V) MEASURE_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	MEASURE_VCD="$(MEASURE_VCD)" MEASURE_VCD_SCOPE="$(MEASURE_VCD_SCOPE)"
MEASURE_CHECK_GRID = python3 $(MEASURE_SCRIPTS)/power_grid.py --tech-lef $(TECH_LEF) --supply $(MEASURE_SUPPLY_V) \
	--rail-limit $(MEASURE_RAIL_LIMIT)

measure-corr-ir:
	mkdir -p $(MEASURE_BUILD)
	env $(MEASURE_GRID_COMMON) MEASURE_OUT=$(MEASURE_BUILD)/grid_corr MEASURE_DB=$(MEASURE_CORR_DB) \
		MEASURE_SPEF="$(filter-out none,$(MEASURE_CORR_SPEF_typ))" MEASURE_SDC=$(CORR_SDC) MEASURE_LIBS="$(call measure_corr_libs,typ)" \
		MEASURE_FEED=straps MEASURE_FEED_PITCH=$(MEASURE_FEED_PITCH) MEASURE_TREE_BUILT=$(MEASURE_CORR_TREE_BUILT) \
		$(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/power_grid.tcl > $(MEASURE_BUILD)/grid_corr.log 2>&1 \
		|| { tail -5 $(MEASURE_BUILD)/grid_corr.log; exit 1; }
	$(MEASURE_CHECK_GRID) --report $(MEASURE_BUILD)/ir_corr.rpt $(MEASURE_BUILD)/grid_corr

# The partition is fed at its TopMetal1 straps. Where its abstract also has
# supply pins on lower metal at its edges, which no top shape meets, the
# grid analysis takes a copy of the abstract and of its typical view with
# the TopMetal1 pins alone, under the name ddt_corr_supply.
measure-ir: measure-corr-ir
	python3 $(MEASURE_SCRIPTS)/supply_lef.py $(MEASURE_CORR_VIEWS)/ddt_corr.lef ddt_corr TopMetal1 VDD,VSS \
		ddt_corr_supply $(MEASURE_BUILD)/ddt_corr_supply.lef
	sed -e 's/^library (ddt_corr_typ)/library (ddt_corr_supply_typ)/' -e 's/^  cell ("ddt_corr")/  cell ("ddt_corr_supply")/' \
		$(MEASURE_CORR_VIEWS)/ddt_corr_typ.lib > $(MEASURE_BUILD)/ddt_corr_supply_typ.lib
	grep -q 'cell ("ddt_corr_supply")' $(MEASURE_BUILD)/ddt_corr_supply_typ.lib
	env $(MEASURE_GRID_COMMON) MEASURE_OUT=$(MEASURE_BUILD)/grid_chip MEASURE_DB=$(MEASURE_CHIP_DB) \
		MEASURE_SPEF="$(filter-out none,$(MEASURE_CHIP_SPEF_typ))" MEASURE_SDC=$(CHIP_SDC) \
		MEASURE_LIBS="$(call measure_chip_libs,typ) $(MEASURE_BUILD)/ddt_corr_supply_typ.lib" MEASURE_FEED=pads \
		MEASURE_SUPPLY_PADS="$(MEASURE_SUPPLY_PADS)" \
		MEASURE_TREE_BUILT=$(MEASURE_CHIP_TREE_BUILT) \
		MEASURE_BLOCK_SUPPLY_LEF="ddt_corr $(MEASURE_BUILD)/ddt_corr_supply.lef" \
		MEASURE_BLOCK_POWER="ddt_corr $$(awk '/^total_power/ {print $$2}' $(MEASURE_BUILD)/grid_corr/summary.txt)" \
		$(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/power_grid.tcl > $(MEASURE_BUILD)/grid_chip.log 2>&1 \
		|| { tail -5 $(MEASURE_BUILD)/grid_chip.log; exit 1; }
	$(MEASURE_CHECK_GRID) --report $(MEASURE_BUILD)/ir_chip.rpt $(MEASURE_BUILD)/grid_chip $(MEASURE_BUILD)/grid_corr

# CLOCK TABLES
# The tables from the final layouts: trunk arrival at every clock gate and
# the slack of every gate enable, at the slow and the fast corner, each in a
# session of its own. The top's extraction is that of the sign-off run named
# by CLOCK_TABLES_SIGNOFF, which must have read the top's DEF as it stands,
# and the partition's is that of its final stage. The defaults name release
# 1.0's layouts and runs; the Makefile's clock-tables-1p2 names release
# 1.2's. CLOCK_TABLES_RUN names the runs in the file's source note, and
# CLOCK_TABLES_COMMAND the command that it names as the writer.
#   make clock-tables-write CLOCK_TABLES_SIGNOFF=build/signoff/ddt_chip CLOCK_TABLES_RUN='run 16'
CLOCK_TABLES_DOC ?= $(PROJECT_ROOT)/doc/clock_tables.rst
CLOCK_TABLES_SIGNOFF ?= $(BUILD)/signoff/ddt_chip
CLOCK_TABLES_CORR_SIGNOFF ?= $(BUILD)/signoff/ddt_corr
CLOCK_TABLES_CHIP_DEF ?= $(CHIP_BUILD)/final/ddt_chip.def
CLOCK_TABLES_CORR_DEF ?= $(CORR_BUILD)/final/ddt_corr.def
CLOCK_TABLES_ENABLE_REGISTERS ?= u_seq.gate_en_* u_seq.eng_en*
CLOCK_TABLES_RUN ?=
CLOCK_TABLES_COMMAND ?= make clock-tables
CLOCK_TABLES_TIMING = $(foreach corner,slow fast,$(MEASURE_BUILD)/clock_tables_$(corner).tsv)

clock-tables-write: MEASURE_CHIP_SPEF_slow = $(CLOCK_TABLES_SIGNOFF)/parasitics/slow_1p08V_125C.spef
clock-tables-write: MEASURE_CHIP_SPEF_fast = $(CLOCK_TABLES_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
clock-tables-write: MEASURE_CORR_SPEF_slow = $(CORR_FINAL)/ddt_corr_slow.spef
clock-tables-write: MEASURE_CORR_SPEF_fast = $(CORR_FINAL)/ddt_corr_fast.spef

.PHONY: clock-tables-write
clock-tables-write: measure-netlists
	rm -f $(CLOCK_TABLES_TIMING)
	@$(call measure_corners,clock_tables,clock_tables.tcl,measure_flat,measure_chip_libs,MEASURE_SDC=$(CHIP_SDC) \
		$(MEASURE_CHIP_GATES) $(MEASURE_TARGETS) CLOCK_TABLES_ENABLE_REGISTERS='$(CLOCK_TABLES_ENABLE_REGISTERS)')
	@! grep -m 3 -E '^\[WARNING [A-Z]+-[0-9]+\] [^ ]+\.spef:' $(foreach corner,slow fast,$(MEASURE_BUILD)/clock_tables_$(corner).log) \
		|| { echo "clock tables: the extraction names pins or nodes that the layout lacks"; exit 1; }
	CLOCK_TABLES_LEVEL=top MEASURE_DB=$(MEASURE_CHIP_DB) MEASURE_PART_PATHS="$(MEASURE_PARTITIONS)" \
		CLOCK_TABLES_TIMING="$(CLOCK_TABLES_TIMING)" CLOCK_TABLES_DATA=$(MEASURE_BUILD)/clock_places_top.tsv \
		$(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/clock_places.tcl > $(MEASURE_BUILD)/clock_places_top.log 2>&1 \
		|| { tail -5 $(MEASURE_BUILD)/clock_places_top.log; exit 1; }
	CLOCK_TABLES_LEVEL=partition MEASURE_DB=$(MEASURE_CORR_DB) MEASURE_PART_PATHS="$(MEASURE_PARTITIONS)" \
		CLOCK_TABLES_TIMING="$(CLOCK_TABLES_TIMING)" CLOCK_TABLES_DATA=$(MEASURE_BUILD)/clock_places_partition.tsv \
		$(MEASURE_LAYOUT) $(MEASURE_SCRIPTS)/clock_places.tcl > $(MEASURE_BUILD)/clock_places_partition.log 2>&1 \
		|| { tail -5 $(MEASURE_BUILD)/clock_places_partition.log; exit 1; }
	env $(MEASURE_TARGETS) python3 $(MEASURE_SCRIPTS)/clock_tables.py $(foreach corner,slow fast,--timing $(corner)=$(MEASURE_BUILD)/clock_tables_$(corner).tsv) \
		--top-places $(MEASURE_BUILD)/clock_places_top.tsv --partition-places $(MEASURE_BUILD)/clock_places_partition.tsv \
		--signoff $(CLOCK_TABLES_SIGNOFF) --layout-def $(CLOCK_TABLES_CHIP_DEF) \
		--partition-signoff $(CLOCK_TABLES_CORR_SIGNOFF) --partition-def $(CLOCK_TABLES_CORR_DEF) \
		--run "$(CLOCK_TABLES_RUN)" --command "$(CLOCK_TABLES_COMMAND)" --project $(PROJECT_ROOT) --output $(CLOCK_TABLES_DOC)
