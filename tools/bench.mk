# The testbench in the simulator, run by run, beside the Verilator runs of make bench;
# included by the top Makefile after tools/sim.mk

BENCH_SIM_DIR ?= build/bench/sim
BENCH_PERIOD_NS ?= $(shell python3 -m model.design --design $(DESIGN_JSON) period)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -m model.design --design $(DESIGN_JSON) runs)

.PHONY: bench-sim

# poppy's exit status does not follow the bench, so each run is judged by its last line
bench-sim: $(SYNTH_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS)
	mkdir -p $(BENCH_SIM_DIR)
	printf '%s\n' $(BENCH_FILES) $(SYNTH_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS) > $(BENCH_SIM_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s%N); \
	    $(POPPY) sim -f $(BENCH_SIM_DIR)/files.f -Itb --top sinopia_dbc_tb --seed 1 --threads $(SIM_THREADS) \
	        --build-threads $(SIM_THREADS) --cache $(BENCH_SIM_DIR)/cache $$(python3 -m model.design --design $(DESIGN_JSON) plusargs $$run) \
	        +period_ns=$(BENCH_PERIOD_NS) \
	        > $(BENCH_SIM_DIR)/$$run.log 2>&1; \
	    last=$$(grep -v '^poppy:' $(BENCH_SIM_DIR)/$$run.log | tail -n 1); \
	    printf '%-16s %6d ms  %s\n' $$run $$(( ($$(date +%s%N) - start) / 1000000 )) "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
