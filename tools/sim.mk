# Simulator runs on the RTL and the gate netlists; included by the top Makefile after mk/flow.mk

include mk/scan.mk

SIM_THREADS ?= 4
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS = $(sort $(wildcard rtl/sram/*_model.sv))
RTL_CELL_MODELS = tests/models/sky130_fd_sc_hd__sdlclkp_1.v
RESET_X_BENCH = tests/reset_x/reset_x_tb.sv
SCAN_BENCH = tests/scan/scan_shift_tb.sv

# Gate netlists run on the kit's functional cell models, without delays
GATE_MODELS = -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v

# Four-state run: folder, top, sources, plusargs. poppy exits 1 on $error,
# $fatal or a failed assertion.
four_state = mkdir -p $(1) && printf '%s\n' $(3) > $(1)/files.f && \
    $(POPPY) sim -f $(1)/files.f --top $(2) --seed 1 -nospecify --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) $(4) > $(1)/sim.log 2>&1
sim_excerpt = grep -v -i warning $(1)/sim.log | tail -$(2)

.PHONY: reset-x reset-x-rtl reset-x-synth reset-x-final reset-x-fault scan-sim scan-fault

# Four-state reset check on the RTL and both netlists, after a run that must fail
reset-x: reset-x-fault reset-x-rtl reset-x-synth reset-x-final

reset-x-rtl: $(SYNTH_RTL) $(SRAM_MODELS) $(RESET_X_BENCH)
	$(call four_state,$(DFT_DIR)/reset_x/rtl,reset_x_tb,$(SYNTH_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS) $(RESET_X_BENCH)) \
	    || { $(call sim_excerpt,$(DFT_DIR)/reset_x/rtl,12); exit 1; }
	grep '^RESET_X PASS' $(DFT_DIR)/reset_x/rtl/sim.log

reset-x-synth: $(SYNTH_NETLIST) $(SRAM_MODELS) $(RESET_X_BENCH)
	$(call four_state,$(DFT_DIR)/reset_x/synth,reset_x_tb,$(GATE_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) $(RESET_X_BENCH)) \
	    || { $(call sim_excerpt,$(DFT_DIR)/reset_x/synth,12); exit 1; }
	grep '^RESET_X PASS' $(DFT_DIR)/reset_x/synth/sim.log

reset-x-final: $(FLOW_DIR)/sinopia_dbc.odb $(SRAM_MODELS) $(RESET_X_BENCH)
	$(call four_state,$(DFT_DIR)/reset_x/final,reset_x_tb,$(GATE_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) $(RESET_X_BENCH)) \
	    || { $(call sim_excerpt,$(DFT_DIR)/reset_x/final,12); exit 1; }
	grep '^RESET_X PASS' $(DFT_DIR)/reset_x/final/sim.log

# With the resets never asserted the control outputs stay unknown, and the check must say so.
reset-x-fault: $(SYNTH_RTL) $(SRAM_MODELS) $(RESET_X_BENCH)
	if $(call four_state,$(DFT_DIR)/reset_x/fault,reset_x_tb,$(SYNTH_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS) $(RESET_X_BENCH),+skip_reset); then \
	    echo "reset check passed a design that was never reset"; exit 1; fi
	grep '^RESET_X FAIL' $(DFT_DIR)/reset_x/fault/sim.log

# Scan shift through every chain of the final netlist
scan-sim: $(FLOW_DIR)/sinopia_dbc.odb $(DFT_DIR)/scan/chains.args $(SRAM_MODELS) $(SCAN_BENCH)
	$(call four_state,$(DFT_DIR)/scan/shift,scan_shift_tb,$(GATE_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) $(SCAN_BENCH),$$(cat $(DFT_DIR)/scan/chains.args)) \
	    || { $(call sim_excerpt,$(DFT_DIR)/scan/shift,30); exit 1; }
	grep '^SCAN' $(DFT_DIR)/scan/shift/sim.log

# The same bench must reject the netlist with a broken chain, on that chain alone
scan-fault: $(DFT_DIR)/scan_fault/sinopia_dbc.v $(DFT_DIR)/scan/chains.args $(SRAM_MODELS) $(SCAN_BENCH)
	if $(call four_state,$(DFT_DIR)/scan_fault/shift,scan_shift_tb,$(GATE_MODELS) $(SRAM_MODELS) $< $(SCAN_BENCH),$$(cat $(DFT_DIR)/scan/chains.args)); then \
	    echo "shift bench passed a broken chain"; exit 1; fi
	grep -E '^SCAN (chain 4: bit|FAIL)' $(DFT_DIR)/scan_fault/shift/sim.log | head -4
	test $$(grep -c '^SCAN chain [0-35-8]: length .* 64 of 64' $(DFT_DIR)/scan_fault/shift/sim.log) -eq 8
