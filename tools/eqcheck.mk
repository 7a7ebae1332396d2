# EQUIVALENCE OF THE LAYOUT NETLISTS WITH THE RTL
# Included after corr.mk and chip.mk, whose library and result variables it reads.
EQCHECK ?= eqcheck
EQ_THREADS ?= 3
EQ_BUDGET_S ?= 1100

# eqcheck refuses a path through a symbolic link, and inputs in its working
# folder: each level runs in the real build folder, with its inputs in in/.
EQ_BUILD ?= $(shell readlink -f $(BUILD))/eq
EQ_CORR = $(EQ_BUILD)/ddt_corr
EQ_CHIP = $(EQ_BUILD)/ddt_chip

# The netlists under test: a .v as written, or an .odb that is written out first.
EQ_CORR_NETLIST ?= $(CORR_RESULTS)/6_final.v
EQ_CHIP_NETLIST ?= $(CHIP_BUILD)/final/ddt_chip.v

EQ_CORR_LIBS = $(SLOW_CELLS) $(foreach name,$(CORR_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
EQ_CHIP_LIBS = $(SLOW_CELLS) $(foreach name,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
EQ_CHIP_RTL := $(addprefix $(PROJECT_ROOT)/,$(shell python3 $(PROJECT_ROOT)/scripts/design_files.py $(PROJECT_ROOT)/designs/ddt_chip.json))
EQ_KIT_PADS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
EQ_NETLIST_EDIT = python3 $(PROJECT_ROOT)/scripts/netlist_edit.py

# COMMON STEPS
# $(1) netlist or database, $(2) the copy in the inputs folder
define EQ_SNAPSHOT
	$(if $(filter %.odb,$(1)),NETLIST_DB=$(1) NETLIST_OUT=$(2) \
		$(LAYPNR) -threads $(EQ_THREADS) -exit -no_init $(PROJECT_ROOT)/tools/eqcheck/write_netlist.tcl \
		> $(dir $(2))../write_netlist.log 2>&1 || { tail -20 $(dir $(2))../write_netlist.log; exit 1; },cp $(1) $(2))
	sha256sum $(1) $(2)
endef

# $(1) level, $(2) libraries, $(3) working folder
define EQ_JOB
	sed -e "s#@LIBERTY@#$(foreach lib,$(2),'$(lib)',)#" -e 's#,\]#]#' \
		-e 's#@THREADS@#$(EQ_THREADS)#' -e 's#@BUDGET@#$(EQ_BUDGET_S)#' \
		$(PROJECT_ROOT)/tools/eqcheck/$(1).yaml > $(3)/job.yaml
endef

# Only exit 0 passes: 1 is a difference, 2 no answer (the budget ran out),
# 3 to 5 a refused input or a tool that could not run.
define EQ_RUN
	cd $(1) && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
		echo "$(notdir $(1)): eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee status.txt; \
		grep -E 'Verdict|diagnosis' eqcheck.out | cut -c1-600; \
		test $$status -eq 0
endef

# PARTITION
# scan_en and test_mode are held low, and scan_out is taken off both sides.
.PHONY: eqcheck eqcheck-corr eqcheck-chip eqcheck-corr-inputs eqcheck-chip-inputs eqcheck-corr-mutant eqcheck-chip-mutant
eqcheck: eqcheck-corr eqcheck-chip

eqcheck-corr-inputs:
	rm -rf $(EQ_CORR)
	mkdir -p $(EQ_CORR)/in
	$(call EQ_SNAPSHOT,$(EQ_CORR_NETLIST),$(EQ_CORR)/in/final.v)
	$(EQ_NETLIST_EDIT) $(EQ_CORR)/in/final.v $(EQ_CORR)/in/net.v --module ddt_corr --drop-port scan_out
	$(GATESYN) ref --top ddt_corr $(addprefix --lib ,$(EQ_CORR_LIBS)) --remove-port scan_out \
		--threads $(EQ_THREADS) --findings $(EQ_CORR)/in/ref.findings -o $(EQ_CORR)/in/ref.v $(CORR_RTL) \
		> $(EQ_CORR)/ref.log 2>&1 || { tail -20 $(EQ_CORR)/ref.log; exit 1; }
	$(call EQ_JOB,corr,$(EQ_CORR_LIBS),$(EQ_CORR))

eqcheck-corr: eqcheck-corr-inputs
	$(call EQ_RUN,$(EQ_CORR))

# CHIP
# The partitions are boxes compared at their pins. The pads are the kit's
# cells, read from its Verilog so that the pins' constants reach the core: the
# reference takes every model, the netlist those with logic, and the supply
# pads are left out of it. The scan_out pads go with the port. The stitched
# chains end on the partitions' scan_in pins, which the partition's RTL never
# reads, and its check shows that its netlist does not with scan_en low: the
# copy wires them to the scan_in pads as the RTL does.
EQ_CHIP_SCAN_IN = \
	u_corr0.scan_in=g_pad_scan_in[1].u_pad.u_cell.p2c,g_pad_scan_in[0].u_pad.u_cell.p2c \
	u_corr1.scan_in=g_pad_scan_in[3].u_pad.u_cell.p2c,g_pad_scan_in[2].u_pad.u_cell.p2c \
	u_corr2.scan_in=g_pad_scan_in[5].u_pad.u_cell.p2c,g_pad_scan_in[4].u_pad.u_cell.p2c \
	u_corr3.scan_in=g_pad_scan_in[7].u_pad.u_cell.p2c,g_pad_scan_in[6].u_pad.u_cell.p2c

eqcheck-chip-inputs:
	rm -rf $(EQ_CHIP)
	mkdir -p $(EQ_CHIP)/in
	$(call EQ_SNAPSHOT,$(EQ_CHIP_NETLIST),$(EQ_CHIP)/in/final.v)
	$(EQ_NETLIST_EDIT) $(EQ_CHIP)/in/final.v $(EQ_CHIP)/in/net.v --module ddt_chip --drop-port scan_out \
		--drop-instance 'g_pad_scan_out\[\d+\]\.u_pad\.u_cell' $(foreach rule,$(EQ_CHIP_SCAN_IN),--connect '$(rule)')
	python3 $(PROJECT_ROOT)/scripts/pad_models.py $(EQ_KIT_PADS) $(EQ_CHIP)/in/pads.v
	python3 $(PROJECT_ROOT)/scripts/pad_models.py --logic-only $(EQ_KIT_PADS) $(EQ_CHIP)/in/pads_logic.v
	$(GATESYN) ref --top ddt_chip $(addprefix --lib ,$(EQ_CHIP_LIBS)) --blackbox ddt_corr --remove-port scan_out \
		--threads $(EQ_THREADS) --findings $(EQ_CHIP)/in/ref.findings -o $(EQ_CHIP)/in/ref.v \
		$(EQ_CHIP_RTL) $(EQ_CHIP)/in/pads.v > $(EQ_CHIP)/ref.log 2>&1 || { tail -20 $(EQ_CHIP)/ref.log; exit 1; }
	$(call EQ_JOB,chip,$(EQ_CHIP_LIBS),$(EQ_CHIP))

eqcheck-chip: eqcheck-chip-inputs
	$(call EQ_RUN,$(EQ_CHIP))

# BAD INPUT
# The same job on a copy of the netlist with one cell of another function
# passes only if eqcheck finds the difference (exit 1). The cell and instance
# are those of the last netlists; EQ_*_MUTANT names others.
EQ_CORR_MUTANT ?= sg13g2_and2_2 sg13g2_or2_2 _36276_
EQ_CHIP_MUTANT ?= sg13g2_nand2_1 sg13g2_nor2_1 _09171_

# $(1) level folder, $(2) module, $(3) cell, new cell and instance
define EQ_MUTANT
	rm -rf $(1)-mutant
	cp -r $(1) $(1)-mutant
	$(EQ_NETLIST_EDIT) $(1)/in/net.v $(1)-mutant/in/net.v --module $(2) \
		--swap $(word 1,$(3)) $(word 2,$(3)) --instance $(word 3,$(3))
	cd $(1)-mutant && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
		echo "$(notdir $(1))-mutant: eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee status.txt; \
		grep -E 'Verdict|suspect' eqcheck.out | cut -c1-600; \
		test $$status -eq 1
endef

eqcheck-corr-mutant: eqcheck-corr-inputs
	$(call EQ_MUTANT,$(EQ_CORR),ddt_corr,$(EQ_CORR_MUTANT))

eqcheck-chip-mutant: eqcheck-chip-inputs
	$(call EQ_MUTANT,$(EQ_CHIP),ddt_chip,$(EQ_CHIP_MUTANT))

# SURVIVING MUTANTS OF THE CHIP'S BENCH
# A mutant is one line of one RTL file, edited in a copy. Synthesis builds the
# module from the copy, and eqcheck proves that netlist equal to the RTL of the
# module as it stands. The same job then runs on a copy with a real change in
# that line, which must differ (exit 1).
EQ_MUTANTS = occupancy busy wr_valid
EQ_MUTANT_SOURCE ?= $(PROJECT_ROOT)
EQ_MUTANT_BUILD = $(EQ_BUILD)/mutants
EQ_LINE_EDIT = python3 -c 'import sys; source, old, new, out = sys.argv[1:]; text = open(source).read(); \
	assert text.count(old) == 1, "not found once: " + old; open(out, "w").write(text.replace(old, new))'

# Bit 0 of the capture buffer's occupancy stuck at 1 in its full compare
EQ_MUT_occupancy_TOP = ddt_capture
EQ_MUT_occupancy_FILE = rtl/ddt_capture.sv
EQ_MUT_occupancy_DEPS = rtl/ddt_sync.sv rtl/ddt_sram_2p_512x16.sv
EQ_MUT_occupancy_SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist
EQ_MUT_occupancy_LINE = assign buffer_full = occupancy >= 10'd512;
EQ_MUT_occupancy_EDIT = assign buffer_full = {occupancy[9:1], 1'b1} >= 10'd512;
EQ_MUT_occupancy_BAD = assign buffer_full = {1'b1, occupancy[8:0]} >= 10'd512;

# The drain_read term of an engine's busy output stuck at 0
EQ_MUT_busy_TOP = ddt_engine
EQ_MUT_busy_FILE = rtl/ddt_engine.sv
EQ_MUT_busy_DEPS = rtl/ddt_pkg.sv rtl/ddt_nco.sv rtl/ddt_ca_gen.sv rtl/ddt_epl.sv rtl/ddt_lag_bank.sv \
	rtl/ddt_sram_2p_256x32.sv
EQ_MUT_busy_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist
EQ_MUT_busy_LINE = assign busy = in_valid | s1_valid | pass_end | rotate | s2_valid | pass_done | drain_read | drain_write | lag_end;
EQ_MUT_busy_EDIT = assign busy = in_valid | s1_valid | pass_end | rotate | s2_valid | pass_done | 1'b0 | drain_write | lag_end;
EQ_MUT_busy_BAD = assign busy = in_valid | s1_valid | pass_end | rotate | s2_valid | pass_done | drain_read | 1'b0 | lag_end;

# The tracking unit's direct-loop write strobe as a plain flip-flop with no
# reset, which takes more than one line. The unit stands behind the
# partition's reset register, and the strobe counts only out of reset, as
# at the engines.
EQ_MUT_wr_valid_TOP = ddt_track_reset
EQ_MUT_wr_valid_FILE = rtl/ddt_track.sv
EQ_MUT_wr_valid_DEPS = rtl/ddt_pkg.sv rtl/ddt_track_mul.sv rtl/ddt_sram_1p_1024x32.sv rtl/ddt_sram_1p_512x32.sv \
	rtl/ddt_sram_1p_256x32.sv
EQ_MUT_wr_valid_HARNESS = $(PROJECT_ROOT)/tools/eqcheck/track_reset.sv
EQ_MUT_wr_valid_SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
EQ_MUT_wr_valid_LINE = wr_valid   <= '0;
EQ_MUT_wr_valid_EDIT = $(PROJECT_ROOT)/tools/eqcheck/mutant_wr_valid.patch
EQ_MUT_wr_valid_BAD = wr_valid   <= '1;

eq_mutant_libs = $(SLOW_CELLS) $(foreach name,$(EQ_MUT_$(1)_SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)

# $(1) mutant, $(2) folder, $(3) edited line or a patch, $(4) the exit that passes
define EQ_MUTANT_PROOF
	rm -rf $(2)
	mkdir -p $(2)/in
	$(if $(filter %.patch,$(3)),patch -s -o $(2)/in/$(notdir $(EQ_MUT_$(1)_FILE)) $(EQ_MUTANT_SOURCE)/$(EQ_MUT_$(1)_FILE) $(3),\
		$(EQ_LINE_EDIT) $(EQ_MUTANT_SOURCE)/$(EQ_MUT_$(1)_FILE) "$(EQ_MUT_$(1)_LINE)" "$(3)" $(2)/in/$(notdir $(EQ_MUT_$(1)_FILE)))
	$(GATESYN) ref --top $(EQ_MUT_$(1)_TOP) $(addprefix --lib ,$(call eq_mutant_libs,$(1))) --threads $(EQ_THREADS) \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v \
		$(addprefix $(EQ_MUTANT_SOURCE)/,$(EQ_MUT_$(1)_DEPS) $(EQ_MUT_$(1)_FILE)) $(EQ_MUT_$(1)_HARNESS) \
		> $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(GATESYN) --top $(EQ_MUT_$(1)_TOP) $(addprefix --lib ,$(call eq_mutant_libs,$(1))) --lef $(TECH_LEF) \
		--same-polarity --registers keep --threads $(EQ_THREADS) --stages $(2)/in/st -o $(2)/in/net.v \
		$(addprefix $(EQ_MUTANT_SOURCE)/,$(EQ_MUT_$(1)_DEPS)) $(2)/in/$(notdir $(EQ_MUT_$(1)_FILE)) $(EQ_MUT_$(1)_HARNESS) \
		> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	$(call EQ_JOB,mutant_$(1),$(call eq_mutant_libs,$(1)),$(2))
	cd $(2) && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
		echo "$(notdir $(2)): eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee status.txt; \
		grep -E 'Verdict|diagnosis' eqcheck.out | cut -c1-600; \
		test $$status -eq $(4)
endef

.PHONY: eqcheck-mutants $(foreach name,$(EQ_MUTANTS),eqcheck-mutant-$(name) eqcheck-mutant-$(name)-bad)
eqcheck-mutants: $(foreach name,$(EQ_MUTANTS),eqcheck-mutant-$(name) eqcheck-mutant-$(name)-bad)

$(foreach name,$(EQ_MUTANTS),eqcheck-mutant-$(name)): eqcheck-mutant-%:
	$(call EQ_MUTANT_PROOF,$*,$(EQ_MUTANT_BUILD)/$*,$(EQ_MUT_$*_EDIT),0)

$(foreach name,$(EQ_MUTANTS),eqcheck-mutant-$(name)-bad): eqcheck-mutant-%-bad:
	$(call EQ_MUTANT_PROOF,$*,$(EQ_MUTANT_BUILD)/$*-bad,$(EQ_MUT_$*_BAD),1)
