# Tool commands and the targets that run them; included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

$(if $(SRAM_VIEWS),,$(error include mk/front_end.mk ahead of tools/tools.mk))

DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sinopia_dbc.v
SYNTH_THREADS ?= 8
LUMA_TAPS ?=
# A speed grade's SDC sources the block's
SYNTH_SDC ?= constraints/sinopia_dbc.sdc

# Read only when design.json exists, so that other targets work without it
SYNTH_TOP = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 scripts/design_files.py top --design $(DESIGN_JSON)))
SYNTH_RTL = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 scripts/design_files.py files --design $(DESIGN_JSON)))
RTL_DEFINES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 scripts/design_files.py defines --design $(DESIGN_JSON)))

SYNTH_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(patsubst %,$(SRAM_VIEWS_DIR)/%_TT_1p8V_25C.lib,$(SRAM_MACROS))

.PHONY: synth equivalence equivalence-layout equivalence-final

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(DESIGN_JSON) $(SYNTH_RTL) $(sort constraints/sinopia_dbc.sdc $(SYNTH_SDC)) flow/dont_use.txt $(SRAM_VIEWS)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	LUMA_TAPS=$(LUMA_TAPS) RTL_DEFINES="$(RTL_DEFINES)" SYNTH_THREADS=$(SYNTH_THREADS) SRAM_VIEWS=$(SRAM_VIEWS_DIR) SDC_FILE=$(SYNTH_SDC) \
	    $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_TOP) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	python3 scripts/cell_counts.py $@ $(addprefix --liberty ,$(SYNTH_LIBERTY)) > $(SYNTH_DIR)/cell_counts.txt
	head -14 $(SYNTH_DIR)/cell_counts.txt

# Equivalence of a gate netlist with the RTL; the synthesis stages guide the proof
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_DIR ?= build/eqcheck
EQCHECK_DIR ?= $(EQUIVALENCE_DIR)

equivalence: $(EQCHECK_NETLIST) $(SRAM_VIEWS)
	DESIGN_JSON=$(DESIGN_JSON) LUMA_TAPS=$(LUMA_TAPS) \
	    tools/eqcheck/run.sh $(EQCHECK_NETLIST) $(SYNTH_DIR)/stages $(EQCHECK_DIR)

# Equivalence of the placed design with its scan chains, the last netlist that CI builds
FLOW_DIR ?= build/flow
EQUIVALENCE_LAYOUT_DB ?= $(FLOW_DIR)/2_2_stitch.odb
EQCHECK_LAYOUT_DB ?= $(EQUIVALENCE_LAYOUT_DB)
EQUIVALENCE_LAYOUT_DIR ?= build/eqcheck_layout
EQCHECK_LAYOUT_DIR ?= $(EQUIVALENCE_LAYOUT_DIR)
EQCHECK_LAYOUT_NETLIST = $(EQCHECK_LAYOUT_DIR)/netlist/sinopia_dbc.v

equivalence-layout: $(EQCHECK_LAYOUT_DB) $(SRAM_VIEWS)
	mkdir -p $(dir $(EQCHECK_LAYOUT_NETLIST))
	LAYOUT_DB=$(EQCHECK_LAYOUT_DB) LAYOUT_NETLIST=$(EQCHECK_LAYOUT_NETLIST) \
	    $(LAYPNR) -no_init -exit tools/eqcheck/write_netlist.tcl > $(dir $(EQCHECK_LAYOUT_NETLIST))write.log 2>&1 \
	    || { tail -10 $(dir $(EQCHECK_LAYOUT_NETLIST))write.log; exit 1; }
	DESIGN_JSON=$(DESIGN_JSON) LUMA_TAPS=$(LUMA_TAPS) \
	    tools/eqcheck/run.sh $(EQCHECK_LAYOUT_NETLIST) $(SYNTH_DIR)/stages $(EQCHECK_LAYOUT_DIR)/job

# Equivalence of the routed netlist, the one that sign-off compares with the RTL
equivalence-final: $(FLOW_DIR)/sinopia_dbc.odb
	$(MAKE) equivalence-layout EQCHECK_LAYOUT_DB=$(FLOW_DIR)/sinopia_dbc.odb EQCHECK_LAYOUT_DIR=build/eqcheck_final

# Synthesis of the trial top, with the block as a cell of its slow view
TOP_SYNTH_DIR ?= build/top/synth
TOP_SYNTH_NETLIST := $(TOP_SYNTH_DIR)/sinopia_trial_top.v
TOP_SYNTH_RTL := rtl/trial_top/video_stage.sv rtl/trial_top/host_stage.sv rtl/trial_top/sinopia_trial_top.sv
TOP_BLOCK_VIEWS ?= build/views
TOP_HARD_BLOCKS = $(TOP_BLOCK_VIEWS)/sinopia_dbc__ss_100C_1v60.lib $(TOP_BLOCK_VIEWS)/sinopia_dbc.lef

.PHONY: top-synth
top-synth: $(TOP_SYNTH_NETLIST)

$(TOP_SYNTH_NETLIST): tools/synth.tcl $(TOP_SYNTH_RTL) constraints/sinopia_trial_top.sdc flow/dont_use.txt $(SRAM_VIEWS) $(TOP_HARD_BLOCKS)
	mkdir -p $(TOP_SYNTH_DIR)
	rm -f $@
	SYNTH_THREADS=4 SRAM_VIEWS=$(SRAM_VIEWS_DIR) SDC_FILE=constraints/sinopia_trial_top.sdc HARD_BLOCKS="$(TOP_HARD_BLOCKS)" \
	    $(GATESYN) tools/synth.tcl $(TOP_SYNTH_DIR) sinopia_trial_top $(TOP_SYNTH_RTL) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(TOP_SYNTH_DIR)/synth.log
	python3 scripts/cell_counts.py $@ $(addprefix --liberty ,$(SYNTH_LIBERTY) $(firstword $(TOP_HARD_BLOCKS))) > $(TOP_SYNTH_DIR)/cell_counts.txt
	head -14 $(TOP_SYNTH_DIR)/cell_counts.txt

# The trial top for CI's early check, with the block a black box of its RTL's
# ports, since CI builds no block views
TOP_EARLY_DIR ?= build/top/synth_early
TOP_EARLY_NETLIST := $(TOP_EARLY_DIR)/sinopia_trial_top.v

.PHONY: top-synth-early
top-synth-early: $(TOP_EARLY_NETLIST)

$(TOP_EARLY_NETLIST): tools/synth.tcl $(TOP_SYNTH_RTL) rtl/sinopia_dbc.sv constraints/sinopia_trial_top.sdc flow/dont_use.txt $(SRAM_VIEWS)
	mkdir -p $(TOP_EARLY_DIR)
	rm -f $@
	SYNTH_THREADS=4 SRAM_VIEWS=$(SRAM_VIEWS_DIR) SDC_FILE=constraints/sinopia_trial_top.sdc BLACKBOXES=sinopia_dbc \
	    $(GATESYN) tools/synth.tcl $(TOP_EARLY_DIR) sinopia_trial_top rtl/sinopia_dbc.sv $(TOP_SYNTH_RTL) > $(TOP_EARLY_DIR)/synth.log 2>&1 \
	    || { tail -20 $(TOP_EARLY_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(TOP_EARLY_DIR)/synth.log
