# clk arrivals on the flow's extraction against sign-off's, sink by sink.
# CLOCK_SIGNOFF is the folder of a sign-off run, with at least its clocks
# check, on the same layout (signoff run ... --only clocks --out DIR).

CLOCK_SIGNOFF ?= build/signoff_clocks
CLOCK_COMPARE_LIMIT ?= 0.03
CLOCK_COMPARE_DIR = $(FLOW_DIR)/reports/clock_compare

.PHONY: clock-compare test-clock-compare

# Report and sink listing on one SPEF: label, SPEF
define clock_listing
	$(FLOW_ENV) CLOCK_DEF=$(FLOW_DIR)/sinopia_dbc.def CLOCK_SPEF=$(2) \
	    CLOCK_REPORT=$(CLOCK_COMPARE_DIR)/$(1).txt CLOCK_SINKS=$(CLOCK_COMPARE_DIR)/$(1)_sinks.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(CLOCK_COMPARE_DIR)/$(1).log 2>&1 \
	    || { tail -3 $(CLOCK_COMPARE_DIR)/$(1).log; exit 1; }
endef

clock-compare: $(FLOW_DIR)/sinopia_dbc.odb scripts/clock_report.tcl scripts/clock_network.tcl scripts/clock_compare.tcl
	mkdir -p $(CLOCK_COMPARE_DIR)
	rm -f $(CLOCK_COMPARE_DIR)/*_sinks.txt
	$(call clock_listing,flow,$(FLOW_DIR)/sinopia_dbc_ss.spef)
	$(call clock_listing,signoff,$(CLOCK_SIGNOFF)/parasitics/ss_100C_1v60.spef)
	tclsh scripts/clock_compare.tcl $(CLOCK_COMPARE_LIMIT) $(CLOCK_COMPARE_DIR)/table.txt \
	    flow $(CLOCK_COMPARE_DIR)/flow_sinks.txt signoff $(CLOCK_COMPARE_DIR)/signoff_sinks.txt

# The comparison must stop on a missing SPEF, on one that lacks a clk net and
# on a listing with a line cut short
CLOCK_FAULT_DIR = $(FLOW_DIR)/faults/clock_compare
test-clock-compare: $(FLOW_DIR)/sinopia_dbc.odb
	mkdir -p $(CLOCK_FAULT_DIR)/parasitics
	net=$$(grep -m1 -E '^\*[0-9]+ clk_trunk_h1_0_out$$' $(FLOW_DIR)/sinopia_dbc_ss.spef | cut -d' ' -f1) && \
	    test -n "$$net" && \
	    awk -v net="$$net" '$$1 == "*D_NET" { skip = ($$2 == net) } !skip { print } /^\*END/ { skip = 0 }' \
	        $(FLOW_DIR)/sinopia_dbc_ss.spef > $(CLOCK_FAULT_DIR)/parasitics/ss_100C_1v60.spef && \
	    ! grep -q "^\*D_NET $$net " $(CLOCK_FAULT_DIR)/parasitics/ss_100C_1v60.spef
	if $(MAKE) --no-print-directory clock-compare CLOCK_SIGNOFF=$(CLOCK_FAULT_DIR) > $(CLOCK_FAULT_DIR)/net.log 2>&1; then \
	    echo "clock-compare passed a SPEF without clk_trunk_h1_0_out"; exit 1; fi
	grep -m1 'clk nets without parasitics' $(CLOCK_FAULT_DIR)/net.log
	if $(MAKE) --no-print-directory clock-compare CLOCK_SIGNOFF=$(CLOCK_FAULT_DIR)/none > $(CLOCK_FAULT_DIR)/file.log 2>&1; then \
	    echo "clock-compare passed without a sign-off SPEF"; exit 1; fi
	grep -m1 'no file' $(CLOCK_FAULT_DIR)/file.log
	sed '$$s/ [^ ]*$$//' $(FLOW_DIR)/reports/clock_compare/flow_sinks.txt > $(CLOCK_FAULT_DIR)/short_sinks.txt
	if tclsh scripts/clock_compare.tcl $(CLOCK_COMPARE_LIMIT) $(CLOCK_FAULT_DIR)/table.txt \
	    flow $(FLOW_DIR)/reports/clock_compare/flow_sinks.txt short $(CLOCK_FAULT_DIR)/short_sinks.txt > $(CLOCK_FAULT_DIR)/short.log 2>&1; then \
	    echo "clock-compare passed a listing with a short line"; exit 1; fi
	grep -m1 'not a sink line' $(CLOCK_FAULT_DIR)/short.log
