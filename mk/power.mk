# Power of a stage with the workload's activity; included after mk/flow.mk

POWER_STAGE ?= 3_3_hold
POWER_DIR ?= build/power/$(POWER_STAGE)
POWER_CASE ?= workload
POWER_SIM_SCOPE = power_top/bench/dut
POWER_SCOPE ?= $(POWER_SIM_SCOPE)
POWER_MIN_ANNOTATED ?= 99
POWER_THREADS ?= 8

# placement: the placement estimate; spef: POWER_SPEF, by default the flow's
# slow-corner extraction of the routed layout; nominal: the routed layout
# extracted with the nominal rules
POWER_PARASITICS ?= placement
POWER_SPEF ?= $(FLOW_DIR)/$(POWER_STAGE)_ss.spef

POWER_PARASITICS_TEXT = $(or $(if $(filter spef,$(POWER_PARASITICS)),$(POWER_SPEF)),$(if $(filter nominal,$(POWER_PARASITICS)),nominal extraction),placement estimate)

# Wire resistance (kohm/um) and capacitance (pF/um) at the typical corner
POWER_WIRE_RC ?= 0.00116 0.000166

# The clocks are propagated on every stage from the clock tree on.
POWER_TREE = $(if $(filter 1_% 2_%,$(POWER_STAGE)),0,1)

POWER_DB = $(FLOW_DIR)/$(POWER_STAGE).odb
POWER_NETLIST = $(POWER_DIR)/netlist.v
POWER_DRIVERS = $(POWER_DIR)/drivers.txt
POWER_TOP = $(POWER_DIR)/power_top.sv
POWER_TRACE = $(POWER_DIR)/trace.vlt
POWER_NET_SAIF = $(POWER_DIR)/nets.saif
POWER_MODEL = $(POWER_DIR)/verilator/Vpower_top
POWER_SAIF = $(POWER_DIR)/activity.saif
POWER_BENCH_LOG = $(POWER_DIR)/bench.log
POWER_REPORT = $(POWER_DIR)/power_$(POWER_PARASITICS).txt
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
POWER_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
power_time = /usr/bin/time -f '$(1) %e s %M kB' -o $(POWER_DIR)/$(1).time

.PHONY: power-estimate power-netlist

# The bench has no dump of its own, so a top above it opens the SAIF.
define POWER_TOP_TEXT
`timescale 1ns / 1ps
module power_top;
  sinopia_dbc_tb bench ();
  string saif_file;
  initial begin
    if (!$$value$$plusargs("saif=%s", saif_file))
      saif_file = "activity.saif";
    $$dumpfile(saif_file);
    $$dumpvars(0, bench.dut);
  end
endmodule
endef

power-netlist: $(POWER_NETLIST)

$(POWER_NETLIST) $(POWER_DRIVERS) &: $(POWER_DB) scripts/power_netlist.tcl
	@mkdir -p $(POWER_DIR)
	$(call power_time,netlist) env POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) POWER_DRIVERS=$(POWER_DRIVERS) $(PNR) scripts/power_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
	    || { tail -10 $(POWER_DIR)/netlist.log; rm -f $@; exit 1; }

# Only the netlist's nets and the bench are traced: the cells' ports and
# insides would take most of the run's time. A file with tracing off also
# stops it in the instances it holds, so the bench's files keep theirs.
# Both are rewritten only when their text changes, as the model build is long.
$(POWER_TOP) $(POWER_TRACE) &: FORCE
	@mkdir -p $(POWER_DIR)
	$(file >$(POWER_TOP).new,$(POWER_TOP_TEXT))
	@printf '%s\n' '`verilator_config' > $(POWER_TRACE).new
	@printf 'tracing_off -file "%s"\n' "$(POWER_KIT)/*" $(SRAM_MODELS) >> $(POWER_TRACE).new
	@for file in $(POWER_TOP) $(POWER_TRACE); do \
	    if cmp -s $$file.new $$file; then rm $$file.new; else mv $$file.new $$file; fi; \
	done

# Cell models without delays, as the gate runs of tools/sim.mk take them.
# Built at -O2 and in 16 groups, the model takes under 3 minutes, against
# 10 with Verilator's defaults, and runs a fifth faster than at -O1.
$(POWER_MODEL): $(POWER_NETLIST) $(POWER_TOP) $(POWER_TRACE) $(POWER_BENCH) $(SRAM_MODELS)
	$(call power_time,build) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) \
	    --trace-saif --trace-underscore --output-groups 16 --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
	    -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -Itb --top-module power_top -Mdir $(POWER_DIR)/verilator \
	    $(POWER_TRACE) $(POWER_BENCH) $(SRAM_MODELS) $(POWER_NETLIST) $(POWER_TOP) -v $(POWER_KIT)/primitives.v -v $(POWER_KIT)/sky130_fd_sc_hd.v \
	    > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

$(POWER_NET_SAIF): $(POWER_MODEL) tests/cases/$(POWER_CASE).case
	rm -f $@
	$(call power_time,workload) $(POWER_MODEL) +test=$(POWER_CASE) +cases=tests/cases +period_ns=12.2436 +saif=$@ \
	    > $(POWER_BENCH_LOG) 2>&1 || { tail -20 $(POWER_BENCH_LOG); rm -f $@; exit 1; }
	grep -E '^(BENCH|FIGURE)' $(POWER_BENCH_LOG)

# The router reads activity from pins, so each net's goes to its driver.
$(POWER_SAIF): $(POWER_NET_SAIF) $(POWER_DRIVERS) scripts/power_saif.py
	python3 scripts/power_saif.py --saif $(POWER_NET_SAIF) --scope $(POWER_SIM_SCOPE) --drivers $(POWER_DRIVERS) --output $@

power-estimate: $(POWER_SAIF) scripts/power_activity.tcl scripts/power_summary.py
	$(call power_time,power) env $(FLOW_ENV) POWER_DB=$(POWER_DB) POWER_TREE=$(POWER_TREE) POWER_SAIF=$(POWER_SAIF) \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(POWER_SPEF) \
	    POWER_WIRE_RC="$(POWER_WIRE_RC)" POWER_OUT=$(POWER_DIR) \
	    $(PNR) scripts/power_activity.tcl > $(POWER_DIR)/power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	python3 scripts/power_summary.py --power $(POWER_DIR)/power.json --annotation $(POWER_DIR)/annotation.txt \
	    --saif $(POWER_SAIF) --bench-log $(POWER_BENCH_LOG) --stage $(POWER_STAGE) \
	    --parasitics "$(POWER_PARASITICS_TEXT)" \
	    --min-annotated $(POWER_MIN_ANNOTATED) --output $(POWER_REPORT)
	@cat $(addprefix $(POWER_DIR)/,$(addsuffix .time,netlist build workload power))
