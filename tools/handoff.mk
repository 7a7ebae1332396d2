# HAND-OFF VIEWS
# Both levels' views are taken from the databases that sign-off read and
# go to HANDOFF, one folder a level, with MANIFEST.json beside them. Nothing
# is built here, so a missing input fails. Logs and the sources lists that
# the manifest reads go to HANDOFF/work. The defaults name release 1.0's
# databases and sign-off runs; the Makefile's handoff-1p1 names those of
# release 1.1.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORR_REPORT ?= $(HANDOFF_SIGNOFF)/ddt_corr/report.json
HANDOFF_CHIP_REPORT ?= $(HANDOFF_SIGNOFF)/ddt_chip/report.json
HANDOFF_CHIP_PARASITICS ?= $(HANDOFF_SIGNOFF)/ddt_chip/parasitics
HANDOFF_CORR_DB ?= $(CORR_RESULTS)/6_final.odb
HANDOFF_CORR_FINAL ?= $(CORR_FINAL)
HANDOFF_CORR_VIEWS ?= $(CORR_VIEWS)
HANDOFF_CHIP_FINAL ?= $(CHIP_BUILD)/final
HANDOFF_CHIP_DB ?= $(HANDOFF_CHIP_FINAL)/ddt_chip.odb
HANDOFF_CHIP_SDC_func ?= $(PROJECT_ROOT)/constraints/ddt_chip_func.sdc
HANDOFF_CHIP_SDC_shift ?= $(PROJECT_ROOT)/constraints/ddt_chip_shift.sdc
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SCRIPTS = $(PROJECT_ROOT)/flow/handoff
HANDOFF_LAYOUT = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_init
PYTHON ?= python3
ifeq ($(strip $(HANDOFF)),)
$(error HANDOFF names no folder)
endif

# RECORDS
# Each view goes into its level's sources list with its kind (copy or
# written), its stage and the files it came from, relative to the checkout.
handoff_relative = $(patsubst $(PROJECT_ROOT)/%,%,$(1))
handoff_record = printf '%s\t%s\t%s\t%s\n' '$(1)/$(2)' '$(3)' '$(4)' '$(call handoff_relative,$(5))' \
	>> $(HANDOFF_WORK)/$(1).sources

# A new run of a level clears its folder and the manifest first, so that no
# view or manifest of an earlier run is left behind.
handoff_start = rm -rf $(HANDOFF)/$(1) $(HANDOFF)/MANIFEST.json $(HANDOFF_WORK)/$(1).sources && mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)

# $(1) level, $(2) file name, $(3) stage, $(4) source
define handoff_copy
	cp $(4) $(HANDOFF)/$(1)/$(2)
	$(call handoff_record,$(1),$(2),copy,$(3),$(4))

endef

# NETLISTS FROM THE FINAL DATABASE
# The session also writes the database as DEF, which must equal the DEF that
# sign-off read, $(3); the router's stamp line is left out of the comparison.
define handoff_netlists
	HANDOFF_DB=$(2) HANDOFF_DEF=$(HANDOFF_WORK)/$(1).def \
		HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v \
		$(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/netlist.tcl > $(HANDOFF_WORK)/$(1)_netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(1)_netlist.log; exit 1; }
	diff -q -I '^# generated-by:' $(HANDOFF_WORK)/$(1).def $(3) \
		|| { echo "$(2) is not the layout of $(3)"; exit 1; }
	rm $(HANDOFF_WORK)/$(1).def
	$(call handoff_record,$(1),$(1).v,written,final database without supplies,$(2) $(3))
	$(call handoff_record,$(1),$(1)_pg.v,written,final database with supplies,$(2) $(3))
endef

# The mode SDC files are the ones that the layout and sign-off read
# (HANDOFF_CHIP_SDC_func and HANDOFF_CHIP_SDC_shift), each handed off under
# its mode's name. The functional one must still equal the copy that the
# flow took.
# $(1) the flow's copy
define handoff_chip_constraints
	cmp -s $(HANDOFF_CHIP_SDC_func) $(1) \
		|| { echo "$(call handoff_relative,$(HANDOFF_CHIP_SDC_func)) changed after the layout read it"; exit 1; }
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_copy,ddt_chip,ddt_chip_$(mode).sdc,constraints,$(HANDOFF_CHIP_SDC_$(mode))))
endef

.PHONY: handoff handoff-corr handoff-chip

# PARTITION CONSTRAINTS
# The partition's constraints take their port budgets from a helper of the
# sign-off command, so the hand-off writes each mode's SDC again from a
# timing session on the final database (flow/handoff/constraints.tcl: every
# corner's Liberty and final-stage extraction, the mode's SDC read, then
# written out). The written file must name no helper, and is then read alone
# with the hand-off netlist and the slow Liberty
# (flow/handoff/constraints_alone.tcl), where any error or warning fails
# but the one that says that no LEF was read.
# $(1) mode
define handoff_corr_sdc
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(CORR_TIMING_LIBS_$(corner))" HANDOFF_SPEF_$(corner)=$(HANDOFF_CORR_FINAL)/ddt_corr_$(corner).spef) \
		HANDOFF_DB=$(HANDOFF_CORR_DB) HANDOFF_SDC=$(PROJECT_ROOT)/constraints/ddt_corr_$(1).sdc \
		HANDOFF_SDC_OUT=$(HANDOFF)/ddt_corr/ddt_corr_$(1).sdc \
		$(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/constraints.tcl > $(HANDOFF_WORK)/ddt_corr_$(1)_sdc.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/ddt_corr_$(1)_sdc.log; exit 1; }
	grep '^worst slack' $(HANDOFF_WORK)/ddt_corr_$(1)_sdc.log | sed 's/^/ddt_corr $(1) constraints session: /'
	! grep -v '^#' $(HANDOFF)/ddt_corr/ddt_corr_$(1).sdc | grep -n -E 'source|at_mean_arrival|clock_tree_built|/opt/' \
		|| { echo "ddt_corr_$(1).sdc still names the helper"; exit 1; }
	HANDOFF_LIBS="$(CORR_TIMING_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF)/ddt_corr/ddt_corr.v HANDOFF_CELL=ddt_corr \
		HANDOFF_SDC_OUT=$(HANDOFF)/ddt_corr/ddt_corr_$(1).sdc \
		$(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/constraints_alone.tcl > $(HANDOFF_WORK)/ddt_corr_$(1)_sdc_alone.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/ddt_corr_$(1)_sdc_alone.log; exit 1; }
	! grep -v 'LPN-0068' $(HANDOFF_WORK)/ddt_corr_$(1)_sdc_alone.log | grep -n -i -E 'warning|error' \
		|| { echo "ddt_corr_$(1).sdc does not read alone"; exit 1; }
	grep '^worst slack' $(HANDOFF_WORK)/ddt_corr_$(1)_sdc_alone.log | sed 's/^/ddt_corr $(1) constraints alone, no extraction: /'
	$(call handoff_record,ddt_corr,ddt_corr_$(1).sdc,written,mode constraints read on the final database with the extraction of each corner and written out,$(PROJECT_ROOT)/constraints/ddt_corr_$(1).sdc $(HANDOFF_CORR_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORR_FINAL)/ddt_corr_$(corner).spef))

endef

# PARTITION
# Abstract and timing models are the partition's views, which the top was
# built and signed off with; SPEF comes from its final stage.
handoff-corr:
	$(call handoff_start,ddt_corr)
	$(call handoff_netlists,ddt_corr,$(HANDOFF_CORR_DB),$(HANDOFF_CORR_FINAL)/ddt_corr.def)
	$(call handoff_copy,ddt_corr,ddt_corr.gds,final stage merge of one definition per cell,$(HANDOFF_CORR_FINAL)/ddt_corr.gds)
	$(call handoff_copy,ddt_corr,ddt_corr.lef,partition views,$(HANDOFF_CORR_VIEWS)/ddt_corr.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,ddt_corr,ddt_corr_$(corner).lib,partition views,$(HANDOFF_CORR_VIEWS)/ddt_corr_$(corner).lib))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,ddt_corr,ddt_corr_$(corner).spef,final stage extraction,$(HANDOFF_CORR_FINAL)/ddt_corr_$(corner).spef))
	cmp -s $(PROJECT_ROOT)/constraints/ddt_corr_func.sdc $(CORR_RESULTS)/1_2_yosys.sdc \
		|| { echo "constraints/ddt_corr_func.sdc changed after the layout read it"; exit 1; }
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_corr_sdc,$(mode)))

# CHIP
# Each corner's timing model is written in a session of its own that loads
# only that corner's Liberty, with the sign-off run's extraction of that
# corner and the functional constraints without driving cells.
define handoff_chip_model
	HANDOFF_LIBS="$(CHIP_LIBS_$(1))" HANDOFF_DB=$(HANDOFF_CHIP_DB) HANDOFF_SDC=$(HANDOFF_WORK)/ddt_chip_model.sdc \
		HANDOFF_SPEF=$(HANDOFF_CHIP_PARASITICS)/$(CELL_CORNER_$(1)).spef \
		HANDOFF_LIBRARY=ddt_chip_$(1) HANDOFF_CELL=ddt_chip HANDOFF_LIB_FILE=$(HANDOFF)/ddt_chip/ddt_chip_$(1).lib \
		$(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF_WORK)/ddt_chip_$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/ddt_chip_$(1).log; exit 1; }
	grep '^worst slack' $(HANDOFF_WORK)/ddt_chip_$(1).log | sed 's/^/ddt_chip $(1): /'
	$(call handoff_record,ddt_chip,ddt_chip_$(1).lib,written,timing model of the final database,$(HANDOFF_CHIP_DB) $(HANDOFF_CHIP_FINAL)/ddt_chip.def $(HANDOFF_CHIP_PARASITICS)/$(CELL_CORNER_$(1)).spef $(HANDOFF_CHIP_SDC_func) $(CHIP_PARTITION_VIEWS)/ddt_corr_$(1).lib)

endef

handoff-chip:
	$(call handoff_start,ddt_chip)
	$(call handoff_netlists,ddt_chip,$(HANDOFF_CHIP_DB),$(HANDOFF_CHIP_FINAL)/ddt_chip.def)
	$(call handoff_copy,ddt_chip,ddt_chip.gds,final GDS with seal ring and fill,$(HANDOFF_CHIP_FINAL)/ddt_chip.gds)
	HANDOFF_DB=$(HANDOFF_CHIP_DB) HANDOFF_LEF_FILE=$(HANDOFF)/ddt_chip/ddt_chip.lef \
		$(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/ddt_chip_lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/ddt_chip_lef.log; exit 1; }
	$(call handoff_record,ddt_chip,ddt_chip.lef,written,abstract of the final database,$(HANDOFF_CHIP_DB) $(HANDOFF_CHIP_FINAL)/ddt_chip.def)
	grep -v '^ *set_driving_cell' $(HANDOFF_CHIP_SDC_func) > $(HANDOFF_WORK)/ddt_chip_model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_chip_model,$(corner)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,ddt_chip,ddt_chip_$(corner).spef,sign-off extraction,$(HANDOFF_CHIP_PARASITICS)/$(CELL_CORNER_$(corner)).spef))
	$(call handoff_chip_constraints,$(CHIP_RESULTS)/1_2_yosys.sdc)

# MANIFEST
handoff: handoff-corr handoff-chip
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_manifest.py --root $(PROJECT_ROOT) --out $(HANDOFF) \
		--level ddt_corr $(call handoff_relative,$(HANDOFF_CORR_REPORT)) \
		--level ddt_chip $(call handoff_relative,$(HANDOFF_CHIP_REPORT))
