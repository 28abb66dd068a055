# Flat timing of the trial top against its timing through the block models

FLAT_DIR ?= build/top/flat_timing
FLAT_MODES := func shift capture
FLAT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_TOLERANCE ?= 0.010

include tools/flat_timing.mk

# The routed top once it exists, else the synthesized one. A placed stage
# can be given as FLAT_TOP_NETLIST=build/top/flow/2_4_place.v.
FLAT_TOP_DIR ?= build/top/flow
FLAT_TOP_ROUTED := $(FLAT_TOP_DIR)/sinopia_trial_top.v
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(FLAT_TOP_ROUTED)) build/top/synth/sinopia_trial_top.v)
FLAT_TOP_SDC ?= constraints/sinopia_trial_top.sdc

# The top's parasitics come with the routed netlist only, and must then exist
FLAT_SHORT_ss_100C_1v60 := ss
FLAT_SHORT_tt_025C_1v80 := tt
FLAT_SHORT_ff_n40C_1v95 := ff
flat_top_spef = $(or $(FLAT_TOP_SPEF_$(1)),$(if $(filter $(FLAT_TOP_ROUTED),$(FLAT_TOP_NETLIST)),$(FLAT_TOP_DIR)/sinopia_trial_top_$(FLAT_SHORT_$(1)).spef))

# The block: its final netlist and extraction, the typical corner's from the views
FLAT_BLOCK_NETLIST ?= $(FLOW_DIR)/sinopia_dbc.v
FLAT_BLOCK_VIEWS ?= build/views
FLAT_BLOCK_SPEF_ss_100C_1v60 ?= $(FLOW_DIR)/sinopia_dbc_ss.spef
FLAT_BLOCK_SPEF_ff_n40C_1v95 ?= $(FLOW_DIR)/sinopia_dbc_ff.spef
FLAT_BLOCK_SPEF_tt_025C_1v80 ?= $(FLAT_BLOCK_VIEWS)/sinopia_dbc__tt_025C_1v80.spef
flat_model = $(FLAT_BLOCK_VIEWS)/sinopia_dbc__$(1).lib
flat_cells = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
FLAT_SRAM_LIBERTY = $(sort $(wildcard $(FLOW_SRAM_VIEWS)/*.lib))

.PHONY: flat-timing test-flat-timing

# One timer session: side, mode, corner, block model, table. A session that
# fails leaves no table, which the comparison then reports.
define flat_session
@echo "flat timing $(1) $(2) $(3)"
@mkdir -p $(dir $(5))
@FLAT_SIDE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TABLE=$(5) FLAT_TOP_SDC=$(FLAT_TOP_SDC) \
    FLAT_TOP_SOURCE=$(FLAT_TOP_NETLIST) FLAT_TOP_NETLIST=$(call flat_input,$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF="$(call flat_input,$(call flat_top_spef,$(3)))" \
    FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SDC=$(FLOW_SDC) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF_$(3)) FLAT_BLOCK_LIBERTY=$(4) \
    FLAT_CELL_LIBERTY=$(call flat_cells,$(3)) FLAT_SRAM_LIBERTY="$(FLAT_SRAM_LIBERTY)" \
    $(FLAT_TIMER) scripts/flat_timing.tcl > $(5:.tsv=.log) 2>&1 \
    || { tail -5 $(5:.tsv=.log); rm -f $(5); echo "flat timing $(1) $(2) $(3) failed, see $(5:.tsv=.log)"; }

endef

# Comparison of the sessions in a folder: folder, model prefix, modes, corners, table, summary
define flat_compare
python3 scripts/flat_timing.py --sessions $(1) --model-name $(2) --modes $(3) --corners $(4) \
    --tolerance $(FLAT_TOLERANCE) --inputs $(FLAT_INPUTS)/inputs.md5 --table $(5) --summary $(6)
endef

# The top's files as this run found them, with their checksums. The top's
# layout may be rewritten while the sessions run, so they read these copies.
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_TOP_FILES = $(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)))
flat_input = $(if $(1),$(FLAT_INPUTS)/$(notdir $(1)))

define flat_snapshot
@test -f $(FLAT_TOP_NETLIST) || { echo "no top netlist $(FLAT_TOP_NETLIST)"; exit 1; }
rm -rf $(FLAT_INPUTS)
mkdir -p $(FLAT_INPUTS)
for file in $(FLAT_TOP_FILES); do test ! -f $$file || cp $$file $(FLAT_INPUTS)/; done
for file in $(foreach file,$(FLAT_TOP_FILES),$(call flat_input,$(file))) $(FLAT_BLOCK_NETLIST) \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_BLOCK_SPEF_$(corner)) $(call flat_model,$(corner))); do \
    if test -f $$file; then md5sum $$file; else echo "missing                           $$file"; fi; done > $(FLAT_INPUTS)/inputs.md5
endef

# Every mode at every corner, each side in a session of its own
flat-timing:
	$(flat_snapshot)
	rm -rf $(FLAT_DIR)/sessions
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_session,flat,$(mode),$(corner),,$(FLAT_DIR)/sessions/flat_$(mode)_$(corner).tsv)\
	    $(call flat_session,model,$(mode),$(corner),$(call flat_model,$(corner)),$(FLAT_DIR)/sessions/model_$(mode)_$(corner).tsv)))
	$(call flat_compare,$(FLAT_DIR)/sessions,model,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_DIR)/flat_timing.tsv,$(FLAT_DIR)/summary.txt)

# The comparison must reject hand-made tables with a missing path, pin, stage
# or clock, an unparsed line or a better model, and a slow-corner model whose
# clock-to-output arcs are 10% fast on the vout setup paths that the model
# itself passes
FLAT_FAULTS := $(FLAT_DIR)/faults
test-flat-timing:
	rm -rf $(FLAT_FAULTS)
	python3 tests/flat_timing/compare_cases.py $(FLAT_FAULTS)/cases
	$(flat_snapshot)
	mkdir -p $(FLAT_FAULTS)/sessions
	python3 tests/cases/view_faults.py faster $(call flat_model,ss_100C_1v60) $(FLAT_FAULTS)/sinopia_dbc__ss_100C_1v60.lib
	! cmp -s $(call flat_model,ss_100C_1v60) $(FLAT_FAULTS)/sinopia_dbc__ss_100C_1v60.lib
	$(call flat_session,flat,func,ss_100C_1v60,,$(FLAT_FAULTS)/sessions/flat_func_ss_100C_1v60.tsv)
	$(call flat_session,model,func,ss_100C_1v60,$(call flat_model,ss_100C_1v60),$(FLAT_FAULTS)/sessions/model_func_ss_100C_1v60.tsv)
	$(call flat_session,model,func,ss_100C_1v60,$(FLAT_FAULTS)/sinopia_dbc__ss_100C_1v60.lib,$(FLAT_FAULTS)/sessions/cut_func_ss_100C_1v60.tsv)
	$(call flat_compare,$(FLAT_FAULTS)/sessions,model,func,ss_100C_1v60,$(FLAT_FAULTS)/model.tsv,$(FLAT_FAULTS)/model.txt) > /dev/null || true
	! grep -q '^FAIL func ss_100C_1v60 vout_[^ ]* setup: model slack' $(FLAT_FAULTS)/model.txt
	if $(call flat_compare,$(FLAT_FAULTS)/sessions,cut,func,ss_100C_1v60,$(FLAT_FAULTS)/cut.tsv,$(FLAT_FAULTS)/cut.txt) > /dev/null; then \
	    echo "flat timing passed a model with 10% fast clock-to-output arcs"; exit 1; fi
	grep '^FAIL func ss_100C_1v60 vout_[^ ]* setup: model slack' $(FLAT_FAULTS)/cut.txt | head -3
	test "$$(grep -c '^FAIL func ss_100C_1v60 vout_[^ ]* setup: model slack' $(FLAT_FAULTS)/cut.txt)" = 48
