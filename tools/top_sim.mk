# Simulator runs of the trial top's checks; included by mk/top_checks.mk after
# tools/sim.mk, whose four_state and sim_excerpt it uses

.PHONY: top-reset-x top-reset-x-rtl top-reset-x-synth top-reset-x-final top-reset-x-fault top-reset-x-window \
    top-scan-sim top-scan-fault

# Each gate netlist of the top runs with the block's netlist of the same stage under u_dbc
TOP_SYNTH_SOURCES = $(GATE_MODELS) $(SRAM_MODELS) $(BLOCK_CHECK_SYNTH_NETLIST) $(TOP_CHECK_SYNTH_NETLIST)
TOP_FINAL_SOURCES = $(GATE_MODELS) $(SRAM_MODELS) $(BLOCK_CHECK_NETLIST) $(TOP_CHECK_NETLIST)

# Four-state reset check on the RTL and both netlists, after two runs that must fail
top-reset-x: top-reset-x-fault top-reset-x-window top-reset-x-rtl top-reset-x-synth top-reset-x-final

top-reset-x-rtl: $(TOP_CHECK_RTL) $(SRAM_MODELS) $(TOP_RESET_X_BENCH)
	$(call four_state,$(TOP_CHECKS_DIR)/reset_x/rtl,top_reset_x_tb,$(TOP_CHECK_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS) $(TOP_RESET_X_BENCH)) \
	    || { $(call sim_excerpt,$(TOP_CHECKS_DIR)/reset_x/rtl,12); exit 1; }
	grep '^RESET_X PASS' $(TOP_CHECKS_DIR)/reset_x/rtl/sim.log

top-reset-x-synth: $(TOP_CHECK_SYNTH_NETLIST) $(BLOCK_CHECK_SYNTH_NETLIST) $(SRAM_MODELS) $(TOP_RESET_X_BENCH)
	$(call four_state,$(TOP_CHECKS_DIR)/reset_x/synth,top_reset_x_tb,$(TOP_SYNTH_SOURCES) $(TOP_RESET_X_BENCH)) \
	    || { $(call sim_excerpt,$(TOP_CHECKS_DIR)/reset_x/synth,12); exit 1; }
	grep '^RESET_X PASS' $(TOP_CHECKS_DIR)/reset_x/synth/sim.log

top-reset-x-final: $(TOP_CHECK_NETLIST) $(BLOCK_CHECK_NETLIST) $(SRAM_MODELS) $(TOP_RESET_X_BENCH)
	$(call four_state,$(TOP_CHECKS_DIR)/reset_x/final,top_reset_x_tb,$(TOP_FINAL_SOURCES) $(TOP_RESET_X_BENCH)) \
	    || { $(call sim_excerpt,$(TOP_CHECKS_DIR)/reset_x/final,12); exit 1; }
	grep '^RESET_X PASS' $(TOP_CHECKS_DIR)/reset_x/final/sim.log

# With the resets never asserted the block's control outputs stay unknown, and
# the stages pass them on.
top-reset-x-fault: $(TOP_CHECK_RTL) $(SRAM_MODELS) $(TOP_RESET_X_BENCH)
	if $(call four_state,$(TOP_CHECKS_DIR)/reset_x/fault,top_reset_x_tb,$(TOP_CHECK_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS) $(TOP_RESET_X_BENCH),+skip_reset); then \
	    echo "reset check passed a design that was never reset"; exit 1; fi
	grep '^RESET_X FAIL' $(TOP_CHECKS_DIR)/reset_x/fault/sim.log

# Opened at time 0, the check must find reg_ack unknown until the host
# stage's first reg_clk edge: the stages really start unknown.
top-reset-x-window: $(TOP_CHECK_RTL) $(SRAM_MODELS) $(TOP_RESET_X_BENCH)
	if $(call four_state,$(TOP_CHECKS_DIR)/reset_x/window,top_reset_x_tb,$(TOP_CHECK_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS) $(TOP_RESET_X_BENCH),-G STAGE_EDGES=0); then \
	    echo "reset check found no unknown stage output before the first clock edges"; exit 1; fi
	grep '^RESET_X unknown control output at [0-9]* in reset: .* ack x' $(TOP_CHECKS_DIR)/reset_x/window/sim.log | head -1
	grep '^RESET_X FAIL' $(TOP_CHECKS_DIR)/reset_x/window/sim.log

# Scan shift through every chain of the final netlists
top-scan-sim: $(TOP_CHECK_NETLIST) $(BLOCK_CHECK_NETLIST) $(TOP_SCAN_ARGS) $(SRAM_MODELS) $(TOP_SCAN_BENCH)
	$(call four_state,$(TOP_CHECKS_DIR)/scan/shift,top_scan_shift_tb,$(TOP_FINAL_SOURCES) $(TOP_SCAN_BENCH),$$(cat $(TOP_SCAN_ARGS))) \
	    || { $(call sim_excerpt,$(TOP_CHECKS_DIR)/scan/shift,30); exit 1; }
	grep '^SCAN' $(TOP_CHECKS_DIR)/scan/shift/sim.log

# The same bench must reject each broken copy on its own chain alone
top_scan_fault = if $(call four_state,$(TOP_CHECKS_DIR)/scan_fault/chain$(1)/shift,top_scan_shift_tb,$(GATE_MODELS) $(SRAM_MODELS) \
        $(BLOCK_CHECK_NETLIST) $(TOP_FAULT_CHAIN$(1)) $(TOP_SCAN_BENCH),$$(cat $(TOP_SCAN_ARGS))); then \
        echo "shift bench passed a broken chain $(1)"; exit 1; fi; \
    grep -E '^SCAN (chain $(1): bit|FAIL)' $(TOP_CHECKS_DIR)/scan_fault/chain$(1)/shift/sim.log | head -4; \
    test $$(grep -E '^SCAN chain [0-9]+: length .* 64 of 64' $(TOP_CHECKS_DIR)/scan_fault/chain$(1)/shift/sim.log \
        | grep -v -c '^SCAN chain $(1):') -eq 10

top-scan-fault: $(TOP_FAULT_CHAIN9) $(TOP_FAULT_CHAIN10) $(BLOCK_CHECK_NETLIST) $(TOP_SCAN_ARGS) $(SRAM_MODELS) $(TOP_SCAN_BENCH)
	$(call top_scan_fault,9)
	$(call top_scan_fault,10)
