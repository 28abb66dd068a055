# Scan, reset and cell-list checks of the trial top

# These checks read the top's layout and the block's views and netlists as
# they stand, and rebuild none of them, so run the layouts first. Each input
# is named by its absolute path: the same file under its relative name is the
# target of a layout or views rule, which make would otherwise run.
TOP_CHECK_STAGE ?= sinopia_trial_top
TOP_CHECK_FLOW_DIR ?= $(CURDIR)/build/top/flow
TOP_CHECK_NETLIST ?= $(TOP_CHECK_FLOW_DIR)/$(TOP_CHECK_STAGE).v
TOP_CHECK_DEF ?= $(TOP_CHECK_FLOW_DIR)/$(TOP_CHECK_STAGE).def
TOP_CHECK_SYNTH_NETLIST ?= $(CURDIR)/build/top/synth/sinopia_trial_top.v
TOP_CHECK_DESIGN = designs/sinopia_trial_top.json
TOP_CHECK_RTL = $(if $(wildcard $(TOP_CHECK_DESIGN)),$(shell python3 scripts/design_files.py files --design $(TOP_CHECK_DESIGN)))

BLOCK_CHECK_VIEWS ?= $(CURDIR)/build/views
BLOCK_CHECK_NETLIST ?= $(CURDIR)/build/flow/sinopia_dbc.v
BLOCK_CHECK_SYNTH_NETLIST ?= $(CURDIR)/build/synth/sinopia_dbc.v
BLOCK_CHECK_SCAN = $(BLOCK_CHECK_VIEWS)/sinopia_dbc_scan.json
BLOCK_CHECK_LEF = $(BLOCK_CHECK_VIEWS)/sinopia_dbc.lef

TOP_CHECKS_DIR ?= build/top/checks
TOP_VIEWS_DIR ?= build/top/views
TOP_SCAN_DESCRIPTION = $(TOP_VIEWS_DIR)/sinopia_trial_top_scan.json
TOP_AUDIT = $(TOP_VIEWS_DIR)/sinopia_trial_top_audit.txt
TOP_SCAN_ARGS = $(TOP_CHECKS_DIR)/scan/chains.args
TOP_SCAN_BENCH = tests/top/scan_shift_tb.sv
TOP_RESET_X_BENCH = tests/top/reset_x_tb.sv

.PHONY: top-own-checks top-scan-description top-scan-description-fault top-audit top-audit-fault

top-own-checks: top-scan-description top-scan-description-fault top-scan-sim top-scan-fault top-reset-x \
    top-audit top-audit-fault

# Chains 0 to 8 run through the block's chains, as its own description gives them
top-scan-description: $(TOP_SCAN_DESCRIPTION)

$(TOP_SCAN_DESCRIPTION): $(TOP_CHECK_DEF) $(BLOCK_CHECK_SCAN) $(BLOCK_CHECK_LEF) scripts/scan_description.tcl scripts/scan_stitch.tcl
	mkdir -p $(TOP_VIEWS_DIR) $(TOP_CHECKS_DIR)
	$(FLOW_ENV) SCAN_DEF=$(TOP_CHECK_DEF) SCAN_DESCRIPTION=$@ SCAN_BLOCKS="u_dbc $(BLOCK_CHECK_LEF) $(BLOCK_CHECK_SCAN)" \
	    $(OPENROAD) -no_init -exit scripts/scan_description.tcl > $(TOP_CHECKS_DIR)/scan_description.log 2>&1 \
	    || { tail -5 $(TOP_CHECKS_DIR)/scan_description.log; rm -f $@; exit 1; }
	grep -E '^chain|written' $(TOP_CHECKS_DIR)/scan_description.log

# The description must reject the top's DEF with one SCD pin of chain 10 left open
TOP_SCAN_FAULT_DIR = $(TOP_CHECKS_DIR)/scan_description_fault

top-scan-description-fault: $(TOP_SCAN_DESCRIPTION) tests/top/open_scan_pin.tcl
	mkdir -p $(TOP_SCAN_FAULT_DIR)
	$(FLOW_ENV) FAULT_LEFS=$(BLOCK_CHECK_LEF) FAULT_DEF_IN=$(TOP_CHECK_DEF) FAULT_DEF_OUT=$(TOP_SCAN_FAULT_DIR)/open_pin.def \
	    FAULT_DESCRIPTION=$(TOP_SCAN_DESCRIPTION) FAULT_CHAIN=10 FAULT_POSITION=20 \
	    $(OPENROAD) -no_init -exit tests/top/open_scan_pin.tcl > $(TOP_SCAN_FAULT_DIR)/open_pin.log 2>&1 \
	    || { tail -5 $(TOP_SCAN_FAULT_DIR)/open_pin.log; exit 1; }
	grep '^chain 10:' $(TOP_SCAN_FAULT_DIR)/open_pin.log
	if $(FLOW_ENV) SCAN_DEF=$(TOP_SCAN_FAULT_DIR)/open_pin.def SCAN_DESCRIPTION=$(TOP_SCAN_FAULT_DIR)/open_pin.json \
	    SCAN_BLOCKS="u_dbc $(BLOCK_CHECK_LEF) $(BLOCK_CHECK_SCAN)" \
	    $(OPENROAD) -no_init -exit scripts/scan_description.tcl > $(TOP_SCAN_FAULT_DIR)/scan_description.log 2>&1; then \
	    echo "scan description passed an open chain"; exit 1; fi
	grep -E 'chain 10 forks or stops' $(TOP_SCAN_FAULT_DIR)/scan_description.log

# Each chain's length and polarity for the shift bench
$(TOP_SCAN_ARGS): $(TOP_SCAN_DESCRIPTION) tests/scan/chain_arguments.py
	mkdir -p $(dir $@)
	python3 tests/scan/chain_arguments.py --chains 11 $(TOP_SCAN_DESCRIPTION) > $@

# Copies of the top's netlist with chain 9 shortened (two SCD connections
# swapped) and chain 10 cut (one SCD tied low)
TOP_FAULT_CHAIN9 = $(TOP_CHECKS_DIR)/scan_fault/chain9/sinopia_trial_top.v
TOP_FAULT_CHAIN10 = $(TOP_CHECKS_DIR)/scan_fault/chain10/sinopia_trial_top.v

$(TOP_FAULT_CHAIN9): $(TOP_CHECK_NETLIST) $(TOP_SCAN_DESCRIPTION) tests/scan/break_chain.py
	mkdir -p $(dir $@)
	python3 tests/scan/break_chain.py --chain 9 --first 10 --second 60 $(TOP_CHECK_NETLIST) $(TOP_SCAN_DESCRIPTION) $@

$(TOP_FAULT_CHAIN10): $(TOP_CHECK_NETLIST) $(TOP_SCAN_DESCRIPTION) tests/scan/break_chain.py
	mkdir -p $(dir $@)
	python3 tests/scan/break_chain.py --chain 10 --first 20 --cut $(TOP_CHECK_NETLIST) $(TOP_SCAN_DESCRIPTION) $@

# Cell-list audit of the top's netlist and DEF; the block's cells are audited
# with the block, since the top sees only its abstract
top-audit: $(TOP_AUDIT)

$(TOP_AUDIT): $(TOP_CHECK_NETLIST) $(TOP_CHECK_DEF) scripts/audit_cells.py $(FLOW_CELL_LIST)
	mkdir -p $(TOP_VIEWS_DIR)
	python3 scripts/audit_cells.py --list $(FLOW_CELL_LIST) $(TOP_CHECK_NETLIST) $(TOP_CHECK_DEF) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The audit must reject the top's netlist with one buffer swapped for a listed cell
TOP_AUDIT_FAULT_CELL = $(shell grep -v '^\#' $(FLOW_CELL_LIST) | grep '__buf_' | head -1)

top-audit-fault: $(TOP_CHECK_NETLIST) scripts/audit_cells.py $(FLOW_CELL_LIST)
	mkdir -p $(TOP_CHECKS_DIR)/audit_fault
	test -n "$(TOP_AUDIT_FAULT_CELL)"
	sed '0,/^\( *\)sky130_fd_sc_hd__buf_[0-9]* /s//\1$(TOP_AUDIT_FAULT_CELL) /' $(TOP_CHECK_NETLIST) \
	    > $(TOP_CHECKS_DIR)/audit_fault/sinopia_trial_top.v
	if python3 scripts/audit_cells.py --list $(FLOW_CELL_LIST) $(TOP_CHECKS_DIR)/audit_fault/sinopia_trial_top.v \
	    > $(TOP_CHECKS_DIR)/audit_fault/audit.txt; then echo "audit passed $(TOP_AUDIT_FAULT_CELL)"; exit 1; fi
	cat $(TOP_CHECKS_DIR)/audit_fault/audit.txt
	grep -q ': 1 x $(TOP_AUDIT_FAULT_CELL)$$' $(TOP_CHECKS_DIR)/audit_fault/audit.txt

include tools/top_sim.mk
