# FUNCTIONAL ECO OF THE PARTITION
# Included by the Makefile after the release 1.1 sources (eco-src). The
# patched RTL in ECO_SRC is synthesized with the release's recipe;
# flow/eco/eco_cones.py plans the changed registers' cones against the
# release's final database, and flow/eco/eco_apply.tcl applies the plan in
# laypnr and routes the touched nets. The final views follow as in the
# release, from the ECO database. Each step is a file target, so that a later
# step does not plan or route again.
ECO_SRC ?= $(BUILD)/eco/src
ECO_CORR ?= $(BUILD)/eco/ddt_corr
ECO_CORR_NETLIST = $(ECO_CORR)/ddt_corr_synth.v
ECO_CORR_RESULTS = $(ECO_CORR)/results
ECO_CORR_FINAL = $(ECO_CORR)/final
ECO_CORR_WORK = $(ECO_CORR)/work
ECO_CORR_TIMES = $(ECO_CORR)/times
ECO_CORR_START = $(CORR_RESULTS)/6_final.odb
# A written list of the changed and new registers, one a line; the plan
# fails when the comparison of the two syntheses finds another set.
ECO_CORR_REGISTERS ?=
ECO_SUB_MAKE = $(MAKE) -f $(PROJECT_ROOT)/tools/tools.mk PROJECT_ROOT=$(PROJECT_ROOT) THREADS=$(THREADS)
ECO_THIS_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))
ECO_CORR_RTL_LIST = $(addprefix $(abspath $(ECO_SRC))/,$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(ECO_SRC)/designs/ddt_corr.json 2>/dev/null))
ECO_CORR_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lef/$(name).lef)
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' $(CORR_BASE_CONFIG))
ECO_MIN_ROUTING_LAYER = $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' $(CORR_BASE_CONFIG))
ECO_MAX_ROUTING_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(CORR_BASE_CONFIG))
ECO_LAYPNR = $(LAYPNR) -threads $(THREADS) -exit -no_init

# Each step that runs writes its wall time to $(ECO_CORR_TIMES)/STEP.txt.
eco_start = mkdir -p $(ECO_CORR_TIMES) && date +%s > $(ECO_CORR_TIMES)/$(1).start
eco_stop = echo "$(1) $$(( $$(date +%s) - $$(cat $(ECO_CORR_TIMES)/$(1).start) )) s" | tee $(ECO_CORR_TIMES)/$(1).txt

ECO_CORR_PLAN = $(ECO_CORR_WORK)/plan.tsv
ECO_CORR_DB = $(ECO_CORR_RESULTS)/6_final.odb
ECO_CORR_SPEF = $(ECO_CORR_FINAL)/ddt_corr_nominal.spef
ECO_CORR_GDS = $(ECO_CORR_FINAL)/ddt_corr.gds
ECO_CORR_VIEWS = $(ECO_CORR)/views
ECO_CORR_TIMING = $(ECO_CORR)/timing/func_slow.log
ECO_RELEASE_TIMING = $(CORR_BUILD)/timing_release/func_slow.log
ECO_EQ_RTL = $(EQ_BUILD)/eco_$(notdir $(ECO_CORR))_rtl
ECO_EQ_SYNTH = $(EQ_BUILD)/eco_$(notdir $(ECO_CORR))_synth

.PHONY: eco-corr eco-corr-synth eco-corr-plan eco-corr-layout eco-corr-final eco-corr-views eco-corr-timing \
	eco-corr-eqcheck eco-corr-report
eco-corr: eco-corr-final eco-corr-views eco-corr-timing eco-corr-eqcheck
	$(ECO_THIS_MAKE) eco-corr-report

# SYNTHESIS OF THE PATCHED RTL
# The release's own rule, on the patched copy and into the ECO's folder; it
# runs again only when a patched file is newer than the netlist.
eco-corr-synth: eco-src
	$(ECO_THIS_MAKE) $(ECO_CORR_NETLIST)

$(ECO_CORR_NETLIST): $(ECO_CORR_RTL_LIST) $(CORR_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	$(call eco_start,synthesis)
	$(ECO_SUB_MAKE) corr-synth CORR_BUILD=$(ECO_CORR) CORR_SOURCE=$(abspath $(ECO_SRC)) CORR_RTL="$(ECO_CORR_RTL_LIST)"
	$(call eco_stop,synthesis)

# PLAN
# Both designs are read into laypnr and written out pin by pin, so that the
# planner sees the database's own names.
eco-corr-plan: eco-corr-synth corr-final
	$(ECO_THIS_MAKE) $(ECO_CORR_PLAN)

$(ECO_CORR_PLAN): $(ECO_CORR_NETLIST) $(ECO_CORR_START) $(PROJECT_ROOT)/flow/eco/eco_cones.py \
		$(PROJECT_ROOT)/flow/eco/netlist_dump.tcl $(ECO_CORR_REGISTERS)
	$(call eco_start,plan)
	mkdir -p $(ECO_CORR_WORK)
	DUMP_DB=$(ECO_CORR_START) DUMP_OUT=$(ECO_CORR_WORK)/release.tsv \
		$(ECO_LAYPNR) $(PROJECT_ROOT)/flow/eco/netlist_dump.tcl > $(ECO_CORR_WORK)/release_dump.log 2>&1 \
		|| { tail -20 $(ECO_CORR_WORK)/release_dump.log; exit 1; }
	DUMP_LEFS="$(ECO_CORR_LEFS)" DUMP_VERILOG=$(ECO_CORR_NETLIST) DUMP_TOP=ddt_corr DUMP_OUT=$(ECO_CORR_WORK)/patched.tsv \
		$(ECO_LAYPNR) $(PROJECT_ROOT)/flow/eco/netlist_dump.tcl > $(ECO_CORR_WORK)/patched_dump.log 2>&1 \
		|| { tail -20 $(ECO_CORR_WORK)/patched_dump.log; exit 1; }
	python3 $(PROJECT_ROOT)/flow/eco/eco_cones.py --liberty $(SLOW_CELLS) \
		--release $(ECO_CORR_WORK)/release.tsv --patched $(ECO_CORR_WORK)/patched.tsv \
		--constant scan_en=0 --constant test_mode=0 --inserted scan_out \
		$(if $(ECO_CORR_REGISTERS),--registers $(ECO_CORR_REGISTERS)) \
		--threads $(THREADS) --out $@.tmp --report $(ECO_CORR_WORK)/plan.rpt 2> $(ECO_CORR_WORK)/plan.log \
		|| { cat $(ECO_CORR_WORK)/plan.log; exit 1; }
	mv $@.tmp $@
	$(call eco_stop,plan)

# LAYOUT
# The change itself, with a first timing repair of the new cells at both
# corners on placement parasitics, legalisation, routing of the touched nets,
# fill, and the database, DEF and netlists of the final stage. Each further
# round (ECO_REPAIR_ROUNDS in all) extracts the last result as the final
# stage does and repairs the new cells on that extraction. A router
# violation fails the step.
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0
ECO_REPAIR_ROUNDS ?= 2
ECO_LAYOUT_ENV = ECO_LIBS_SLOW="$(CORR_TIMING_LIBS_slow)" ECO_LIBS_FAST="$(CORR_TIMING_LIBS_fast)" ECO_SDC=$(CORR_SDC) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_REPAIR_SETTINGS=$(PROJECT_ROOT)/tools/eco_repair.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	FASTROUTE_TCL=$(PROJECT_ROOT)/flow/ddt_corr/fastroute.tcl FILL_CELLS="$(ECO_FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(ECO_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER)
# $(1) round folder: its outputs
eco_round_outputs = ECO_DRC_REPORT=$(1)/route_drc.rpt ECO_ANTENNA_REPORT=$(1)/antenna.rpt \
	ECO_DB_OUT=$(1)/6_final.odb ECO_DEF_OUT=$(1)/6_final.def ECO_CELLS_OUT=$(1)/new_cells.txt \
	ECO_VERILOG_OUT=$(1)/6_final.v ECO_PG_VERILOG_OUT=$(1)/6_final_pg.v

eco-corr-layout: eco-corr-plan
	$(ECO_THIS_MAKE) $(ECO_CORR_DB)

$(ECO_CORR_DB): $(ECO_CORR_PLAN) $(PROJECT_ROOT)/flow/eco/eco_apply.tcl $(PROJECT_ROOT)/flow/eco/eco_repair.tcl \
		$(PROJECT_ROOT)/flow/eco/eco_steps.tcl $(PROJECT_ROOT)/tools/eco_repair.tcl
	$(call eco_start,layout)
	rm -rf $(ECO_CORR_RESULTS)
	mkdir -p $(ECO_CORR_RESULTS)/round1
	$(ECO_LAYOUT_ENV) ECO_DB_IN=$(ECO_CORR_START) ECO_PLAN=$(ECO_CORR_PLAN) $(call eco_round_outputs,$(ECO_CORR_RESULTS)/round1) \
		$(ECO_LAYPNR) $(PROJECT_ROOT)/flow/eco/eco_apply.tcl > $(ECO_CORR_RESULTS)/round1/eco.log 2>&1 \
		|| { tail -30 $(ECO_CORR_RESULTS)/round1/eco.log; exit 1; }
	grep -E 'FLW-09[89][0-9]|DRT-0199|^worst slack' $(ECO_CORR_RESULTS)/round1/eco.log
	test ! -s $(ECO_CORR_RESULTS)/round1/route_drc.rpt \
		|| { echo "router violations after the ECO: $(ECO_CORR_RESULTS)/round1/route_drc.rpt"; exit 1; }
	for round in $$(seq 2 $(ECO_REPAIR_ROUNDS)); do \
		last=$(ECO_CORR_RESULTS)/round$$((round - 1)); here=$(ECO_CORR_RESULTS)/round$$round; mkdir -p $$here; \
		STAGE_DB=$$last/6_final.odb STAGE_SPEF=$$last/nominal.spef EXTRACTION_RULES=$(CORR_EXTRACTION_RULES) \
			$(ECO_LAYPNR) $(PROJECT_ROOT)/flow/ddt_corr/spef.tcl > $$last/spef.log 2>&1 || { tail -20 $$last/spef.log; exit 1; }; \
		for corner in slow fast; do \
			scale=$$(test $$corner = slow && echo $(CORR_SPEF_SCALE_slow) || echo $(CORR_SPEF_SCALE_fast)); \
			sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $$scale PF/" $$last/nominal.spef > $$last/$$corner.spef; \
		done; \
		$(ECO_LAYOUT_ENV) ECO_DB_IN=$$last/6_final.odb ECO_CELLS_IN=$$last/new_cells.txt \
			ECO_SPEF_SLOW=$$last/slow.spef ECO_SPEF_FAST=$$last/fast.spef $(call eco_round_outputs,$$here) \
			$(ECO_LAYPNR) $(PROJECT_ROOT)/flow/eco/eco_repair.tcl > $$here/eco.log 2>&1 \
			|| { tail -30 $$here/eco.log; exit 1; }; \
		grep -E 'FLW-09[89][0-9]|DRT-0199|^worst slack' $$here/eco.log; \
		test ! -s $$here/route_drc.rpt || { echo "router violations after repair round $$round: $$here/route_drc.rpt"; exit 1; }; \
		rm -f $$last/*.spef; \
	done
	last=$(ECO_CORR_RESULTS)/round$(ECO_REPAIR_ROUNDS); \
		for file in 6_final.def 6_final.v 6_final_pg.v new_cells.txt; do cp $$last/$$file $(ECO_CORR_RESULTS)/; done; \
		cat $(ECO_CORR_RESULTS)/round*/eco.log > $(ECO_CORR_RESULTS)/eco.log; \
		cp $$last/6_final.odb $@
	$(call eco_stop,layout)

# FINAL VIEWS
# DEF, netlists and SPEF as the release's final stage writes them, then the
# GDS by the release's merge, with stamps of the ECO's own.
eco-corr-final: eco-corr-layout
	$(ECO_THIS_MAKE) $(ECO_CORR_GDS)

$(ECO_CORR_SPEF): $(ECO_CORR_DB)
	$(call eco_start,extraction)
	mkdir -p $(ECO_CORR_FINAL)
	cp $(ECO_CORR_RESULTS)/6_final.def $(ECO_CORR_FINAL)/ddt_corr.def
	cp $(ECO_CORR_RESULTS)/6_final.v $(ECO_CORR_FINAL)/ddt_corr.v
	cp $(ECO_CORR_RESULTS)/6_final_pg.v $(ECO_CORR_FINAL)/ddt_corr_pg.v
	STAGE_DB=$(ECO_CORR_DB) STAGE_SPEF=$@.tmp EXTRACTION_RULES=$(CORR_EXTRACTION_RULES) \
		$(ECO_LAYPNR) $(PROJECT_ROOT)/flow/ddt_corr/spef.tcl > $(ECO_CORR_FINAL)/spef.log 2>&1 \
		|| { tail -20 $(ECO_CORR_FINAL)/spef.log; exit 1; }
	$(foreach corner,slow typ fast,sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(CORR_SPEF_SCALE_$(corner)) PF/' \
		$@.tmp > $(ECO_CORR_FINAL)/ddt_corr_$(corner).spef;)
	grep -m1 '^\*C_UNIT' $(ECO_CORR_FINAL)/ddt_corr_slow.spef $(ECO_CORR_FINAL)/ddt_corr_fast.spef
	mv $@.tmp $@
	$(call eco_stop,extraction)

$(ECO_CORR_GDS): $(ECO_CORR_SPEF)
	$(call eco_start,gds)
	$(ECO_SUB_MAKE) corr-gds CORR_FINAL=$(ECO_CORR_FINAL) STAMPS=$(ECO_CORR)/stamps
	$(call eco_stop,gds)

# The partition's LEF abstract and one timing model a corner, each in a
# laypnr session of its own, as corr-views writes them.
# corr-views replaces a view only where its content changed, so a stamp
# marks the views as written for this database.
eco-corr-views: eco-corr-final
	$(ECO_THIS_MAKE) $(ECO_CORR_VIEWS)/views.done

$(ECO_CORR_VIEWS)/views.done: $(ECO_CORR_GDS)
	$(call eco_start,views)
	$(ECO_SUB_MAKE) corr-views CORR_VIEW_STEP= CORR_VIEWS=$(ECO_CORR_VIEWS) CORR_VIEW_DB=$(ECO_CORR_DB) \
		CORR_FINAL=$(ECO_CORR_FINAL)
	touch $@
	$(call eco_stop,views)

# TIMING BEFORE AND AFTER
# corr-timing on the release's database and on the ECO's, each with its own
# extraction, every mode at the slow and fast corners.
eco-corr-timing: eco-corr-final corr-final
	$(ECO_THIS_MAKE) $(ECO_RELEASE_TIMING) $(ECO_CORR_TIMING)

$(ECO_RELEASE_TIMING): $(ECO_CORR_START)
	$(ECO_SUB_MAKE) corr-timing CORR_TIMING=$(dir $@)

$(ECO_CORR_TIMING): $(ECO_CORR_SPEF)
	$(call eco_start,timing)
	$(ECO_SUB_MAKE) corr-timing CORR_RESULTS=$(ECO_CORR_RESULTS) CORR_FINAL=$(ECO_CORR_FINAL) CORR_TIMING=$(dir $@)
	$(call eco_stop,timing)

# EQUIVALENCE
# The ECO netlist against the patched RTL with the release's job, and against
# the synthesized patched netlist with the same settings, scan_out taken off
# both sides. A failed check keeps its verdict in status.failed beside it.
# The release's netlist against the patched synthesis must differ (below).
eco-corr-eqcheck: eco-corr-layout
	$(ECO_THIS_MAKE) $(ECO_EQ_RTL)/status.txt $(ECO_EQ_SYNTH)/status.txt eco-corr-eqcheck-release

$(ECO_EQ_RTL)/status.txt: $(ECO_CORR_DB)
	$(call eco_start,eqcheck_rtl)
	$(ECO_SUB_MAKE) eqcheck-corr EQ_CORR=$(ECO_EQ_RTL) EQ_CORR_NETLIST=$(ECO_CORR_RESULTS)/6_final.v \
		CORR_RTL="$(ECO_CORR_RTL_LIST)" || { mv -f $@ $(dir $@)status.failed; exit 1; }
	$(call eco_stop,eqcheck_rtl)

$(ECO_EQ_SYNTH)/status.txt: $(ECO_CORR_DB) $(ECO_CORR_NETLIST)
	$(call eco_start,eqcheck_synth)
	$(ECO_SUB_MAKE) eqcheck-corr-inputs EQ_CORR=$(ECO_EQ_SYNTH) EQ_CORR_NETLIST=$(ECO_CORR_RESULTS)/6_final.v \
		CORR_RTL="$(ECO_CORR_RTL_LIST)"
	$(EQ_NETLIST_EDIT) $(ECO_CORR_NETLIST) $(ECO_EQ_SYNTH)/in/synth.v --module ddt_corr --drop-port scan_out
	$(call EQ_JOB,corr_synth,$(EQ_CORR_LIBS),$(ECO_EQ_SYNTH))
	$(call EQ_RUN,$(ECO_EQ_SYNTH)) || { mv -f $@ $(dir $@)status.failed; exit 1; }
	$(call eco_stop,eqcheck_synth)

# BAD INPUT
# The same job with the release's own final netlist as the candidate passes
# only if eqcheck does not prove it equal to the patched synthesis: exit 1
# (a difference) or 2 (no answer), with its suspects.
ECO_EQ_RELEASE = $(EQ_BUILD)/eco_$(notdir $(ECO_CORR))_release
.PHONY: eco-corr-eqcheck-release
eco-corr-eqcheck-release: $(ECO_EQ_SYNTH)/status.txt
	rm -rf $(ECO_EQ_RELEASE)
	cp -r $(ECO_EQ_SYNTH) $(ECO_EQ_RELEASE)
	rm -f $(ECO_EQ_RELEASE)/status.txt
	$(EQ_NETLIST_EDIT) $(CORR_RESULTS)/6_final.v $(ECO_EQ_RELEASE)/in/net.v --module ddt_corr --drop-port scan_out
	cd $(ECO_EQ_RELEASE) && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
		echo "$(notdir $(ECO_EQ_RELEASE)): eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee status.txt; \
		grep -E 'Verdict|suspect' eqcheck.out | cut -c1-600; \
		test $$status -eq 1 -o $$status -eq 2

# REPORT
# Cells added, removed and resized and nets routed again, from the release's
# and the ECO's final DEF; slack before and after; equivalence; wall times.
eco-corr-report:
	python3 $(PROJECT_ROOT)/flow/eco/eco_report.py --release-def $(CORR_FINAL)/ddt_corr.def \
		--eco-def $(ECO_CORR_FINAL)/ddt_corr.def --fill $(ECO_FILL_CELLS) \
		--plan-report $(ECO_CORR_WORK)/plan.rpt --layout-log $(ECO_CORR_RESULTS)/eco.log \
		--timing-before $(dir $(ECO_RELEASE_TIMING)) --timing-after $(dir $(ECO_CORR_TIMING)) \
		--equivalence $(ECO_EQ_RTL)/status.txt $(ECO_EQ_SYNTH)/status.txt $(ECO_EQ_RELEASE)/status.txt \
		--times $(ECO_CORR_TIMES) --out $(ECO_CORR)/eco_report.txt
