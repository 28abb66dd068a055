# Scan chain description for chip integration, and the inputs of the shift bench

VIEWS_DIR ?= build/views
DFT_DIR ?= build/dft
SCAN_DESCRIPTION = $(VIEWS_DIR)/sinopia_dbc_scan.json
FINAL_NETLIST = $(FLOW_DIR)/sinopia_dbc.v

.PHONY: scan-description

# Traced from the routed DEF, which the finish stage writes beside its database
scan-description: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): $(FLOW_DIR)/sinopia_dbc.odb scripts/scan_description.tcl scripts/scan_stitch.tcl
	mkdir -p $(VIEWS_DIR) $(DFT_DIR)
	$(FLOW_ENV) SCAN_DEF=$(FLOW_DIR)/sinopia_dbc.def SCAN_DESCRIPTION=$@ \
	    $(OPENROAD) -no_init -exit scripts/scan_description.tcl > $(DFT_DIR)/scan_description.log 2>&1 \
	    || { tail -5 $(DFT_DIR)/scan_description.log; rm -f $@; exit 1; }
	grep -E '^chain|written' $(DFT_DIR)/scan_description.log

# Each chain's length and polarity for the bench
$(DFT_DIR)/scan/chains.args: $(SCAN_DESCRIPTION) tests/scan/chain_arguments.py
	mkdir -p $(dir $@)
	python3 tests/scan/chain_arguments.py $(SCAN_DESCRIPTION) > $@

# The final netlist with two scan connections of chain 4 swapped
$(DFT_DIR)/scan_fault/sinopia_dbc.v: $(FLOW_DIR)/sinopia_dbc.odb $(SCAN_DESCRIPTION) tests/scan/break_chain.py
	mkdir -p $(dir $@)
	python3 tests/scan/break_chain.py $(FINAL_NETLIST) $(SCAN_DESCRIPTION) $@
