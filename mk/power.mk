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

# The bench's files, the run's plusargs and the clk period come from the design file.
POWER_DESIGN = python3 scripts/power_design.py --design $(DESIGN_JSON)
POWER_BENCH = $(shell $(POWER_DESIGN) files)
POWER_PERIOD = $(shell $(POWER_DESIGN) period)
POWER_PLUSARGS = $(shell $(POWER_DESIGN) plusargs --case $(POWER_CASE))

POWER_DB = $(FLOW_DIR)/$(POWER_STAGE).odb
POWER_NETLIST = $(POWER_DIR)/netlist.v
POWER_DRIVERS = $(POWER_DIR)/drivers.txt
POWER_TOP = $(POWER_DIR)/power_top.sv
POWER_TRACE = $(POWER_DIR)/trace.vlt
POWER_RUN = $(POWER_DIR)/run.txt
POWER_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
POWER_CELLS = $(POWER_DIR)/cell_models.v
POWER_CELL_CHECK = $(POWER_DIR)/cell_check.log
POWER_NET_SAIF = $(POWER_DIR)/nets.saif
POWER_MODEL = $(POWER_DIR)/verilator/Vpower_top
POWER_SAIF = $(POWER_DIR)/activity.saif
POWER_BENCH_LOG = $(POWER_DIR)/bench.log
POWER_REPORT = $(POWER_DIR)/power_$(POWER_PARASITICS).txt
power_time = /usr/bin/time -f '$(1) %e s %M kB' -o $(POWER_DIR)/$(1).time

.PHONY: power-estimate power-netlist power-cell-check power-cell-check-fault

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
# These files are rewritten only when their text changes, as the model build
# is long, and the run's settings only when the design file changes them.
$(POWER_TOP) $(POWER_TRACE) $(POWER_RUN) &: FORCE
	@test -n "$(POWER_PERIOD)" -a -n "$(POWER_PLUSARGS)" || { $(POWER_DESIGN) plusargs --case $(POWER_CASE); $(POWER_DESIGN) period; exit 1; }
	$(shell mkdir -p $(POWER_DIR))$(file >$(POWER_TOP).new,$(POWER_TOP_TEXT))
	@printf '%s\n' '`verilator_config' > $(POWER_TRACE).new
	@printf 'tracing_off -file "%s"\n' $(POWER_CELLS) $(SRAM_MODELS) >> $(POWER_TRACE).new
	@printf '%s\n' "$(POWER_PLUSARGS) +cases=tests/cases +period_ns=$(POWER_PERIOD)" > $(POWER_RUN).new
	@for file in $(POWER_TOP) $(POWER_TRACE) $(POWER_RUN); do \
	    if cmp -s $$file.new $$file; then rm $$file.new; else mv $$file.new $$file; fi; \
	done

# The kit's flip-flops are table primitives, which Verilator updates within
# the clock edge, so a process on the same edge can see the new value
# (runs/power_estimate.rst). The run takes models written from the Liberty
# functions instead, with nonblocking flip-flops, once they have been checked
# against Liberty and the kit's own models.
power-cell-check: $(POWER_CELL_CHECK)

$(POWER_CELLS): $(POWER_NETLIST) scripts/power_cell_models.py
	python3 scripts/power_cell_models.py --liberty $(POWER_LIBERTY) --netlist $(POWER_NETLIST) --output $@

$(POWER_CELL_CHECK): $(POWER_CELLS) scripts/power_model_check.py scripts/power_cell_models.py
	$(call power_time,cell_check) python3 scripts/power_model_check.py --liberty $(POWER_LIBERTY) --kit $(POWER_KIT) \
	    --models $(POWER_CELLS) --netlist $(POWER_NETLIST) --out $(POWER_DIR)/cell_check --threads $(POWER_THREADS) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

# The check must reject models with a wrong function, a wrong clear and a
# clock gate open in the wrong clock phase, each on its own cell.
POWER_FAULT_DIR = $(POWER_DIR)/cell_check_fault
power-cell-check-fault: $(POWER_CELLS)
	@mkdir -p $(POWER_FAULT_DIR)
	sed -e '/^module sky130_fd_sc_hd__a21oi_1 (/,/^endmodule/ s/(~A2 & ~B1)/(A2 \& ~B1)/' \
	    -e '/^module sky130_fd_sc_hd__sdfrtp_1 (/,/^endmodule/ s/clear_active = ~RESET_B/clear_active = RESET_B/' \
	    -e '/^module sky130_fd_sc_hd__sdlclkp_[0-9]* (/,/^endmodule/ s/if (~CLK & ~GATE & ~SCE)/if (CLK \& ~GATE \& ~SCE)/' \
	    $(POWER_CELLS) > $(POWER_FAULT_DIR)/cell_models.v
	if python3 scripts/power_model_check.py --liberty $(POWER_LIBERTY) --kit $(POWER_KIT) --models $(POWER_FAULT_DIR)/cell_models.v \
	    --netlist $(POWER_NETLIST) --out $(POWER_FAULT_DIR) --threads $(POWER_THREADS) > $(POWER_FAULT_DIR)/check.log; then \
	    echo "cell model check passed wrong models"; exit 1; fi
	grep '^CELL MODELS FAIL' $(POWER_FAULT_DIR)/check.log
	grep -q '^CELL MODELS FAIL: 3 of .*sky130_fd_sc_hd__a21oi_1 .*sky130_fd_sc_hd__sdfrtp_1 .*sky130_fd_sc_hd__sdlclkp_' $(POWER_FAULT_DIR)/check.log

# Built at -O2 and in 16 groups, the model takes about 2 minutes on 4 threads.
$(POWER_MODEL): $(POWER_NETLIST) $(POWER_TOP) $(POWER_TRACE) $(POWER_BENCH) $(SRAM_MODELS) $(POWER_CELLS) $(POWER_CELL_CHECK)
	$(call power_time,build) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) \
	    --trace-saif --trace-underscore --output-groups 16 --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
	    --timescale 1ns/1ps $(shell $(POWER_DESIGN) include) $(shell $(POWER_DESIGN) defines) \
	    --top-module power_top -Mdir $(POWER_DIR)/verilator \
	    $(POWER_TRACE) $(POWER_BENCH) $(SRAM_MODELS) $(POWER_CELLS) $(POWER_NETLIST) $(POWER_TOP) \
	    > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

# The run must end in BENCH PASS, with no failure on the way, as in sign-off's bench check.
$(POWER_NET_SAIF): $(POWER_MODEL) $(POWER_RUN) tests/cases/$(POWER_CASE).case
	rm -f $@
	$(call power_time,workload) $(POWER_MODEL) $$(cat $(POWER_RUN)) +saif=$@ \
	    > $(POWER_BENCH_LOG) 2>&1 || { tail -20 $(POWER_BENCH_LOG); rm -f $@; exit 1; }
	grep -E '^(BENCH|FIGURE)' $(POWER_BENCH_LOG)
	if [ "$$(grep -v '^- ' $(POWER_BENCH_LOG) | tail -n 1)" != "BENCH PASS" ] \
	    || grep -q -E '^(BENCH FAIL|%Error)|Assertion failed' $(POWER_BENCH_LOG); then \
	    grep -m 10 -E '^(ERROR|%Error)' $(POWER_BENCH_LOG); rm -f $@; exit 1; fi

# The router reads activity from pins, so each net's goes to its driver.
$(POWER_SAIF): $(POWER_NET_SAIF) $(POWER_DRIVERS) scripts/power_saif.py
	python3 scripts/power_saif.py --saif $(POWER_NET_SAIF) --scope $(POWER_SIM_SCOPE) --drivers $(POWER_DRIVERS) --output $@

power-estimate: $(POWER_SAIF) scripts/power_activity.tcl scripts/power_summary.py
	$(call power_time,power) env $(FLOW_ENV) POWER_DB=$(POWER_DB) POWER_TREE=$(POWER_TREE) POWER_SAIF=$(POWER_SAIF) \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(POWER_SPEF) \
	    POWER_WIRE_RC="$(POWER_WIRE_RC)" POWER_PERIOD=$(POWER_PERIOD) POWER_OUT=$(POWER_DIR) \
	    $(PNR) scripts/power_activity.tcl > $(POWER_DIR)/power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	python3 scripts/power_summary.py --power $(POWER_DIR)/power.json --annotation $(POWER_DIR)/annotation.txt \
	    --saif $(POWER_SAIF) --bench-log $(POWER_BENCH_LOG) --stage $(POWER_STAGE) \
	    --parasitics "$(POWER_PARASITICS_TEXT)" --period $(POWER_PERIOD) \
	    --min-annotated $(POWER_MIN_ANNOTATED) --output $(POWER_REPORT)
	@cat $(addprefix $(POWER_DIR)/,$(addsuffix .time,netlist cell_check build workload power))
