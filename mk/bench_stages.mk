# Testbench at both register-stage settings, and its checks on designs one stage off

BENCH_STAGES_DIR ?= build/bench_stages
BENCH_STAGES_RUNS = $(shell python3 -m model.design runs)

.PHONY: bench-stages test-bench-stages

# The twelve runs on the block at setting 0 and on the trial top at setting 1
bench-stages:
	tests/bench/run_stages.sh $(BENCH_STAGES_DIR)/block "" $(BENCH_STAGES_RUNS)
	tests/bench/run_stages.sh $(BENCH_STAGES_DIR)/top TRIAL_TOP,REGISTER_STAGES=1 $(BENCH_STAGES_RUNS)

# The trial top built with setting 0 has one stage more than the bench expects, and
# the block built with setting 1 one fewer. On each, flat must fail the latency check
# and resets the rule for a request held through rst_n, each with its own message.
BENCH_STAGES_LATENCY_more := ERROR: latency 194 clocks, expected 192
BENCH_STAGES_LATENCY_fewer := ERROR: latency 192 clocks, expected 194
BENCH_STAGES_HELD_more := reg_ack still low 3 reg_clk edges after the done flag of a request held through rst_n
BENCH_STAGES_HELD_fewer := reg_ack rose 3 reg_clk edges after the done flag of a request held through rst_n .*, expected 4
BENCH_STAGES_DEFINES_more := TRIAL_TOP,REGISTER_STAGES=0
BENCH_STAGES_DEFINES_fewer := REGISTER_STAGES=1

test-bench-stages: $(addprefix test-bench-stages-,more fewer)

test-bench-stages-%:
	rm -rf $(BENCH_STAGES_DIR)/$*/logs
	@if tests/bench/run_stages.sh $(BENCH_STAGES_DIR)/$* $(BENCH_STAGES_DEFINES_$*) flat resets; then \
	    echo "FAIL: the bench passed a design with one register stage $* than it expects"; exit 1; fi
	@test -s $(BENCH_STAGES_DIR)/$*/logs/flat.log && test -s $(BENCH_STAGES_DIR)/$*/logs/resets.log
	grep -x '$(BENCH_STAGES_LATENCY_$*)' $(BENCH_STAGES_DIR)/$*/logs/flat.log
	grep -m 1 '^ERROR: .*$(BENCH_STAGES_HELD_$*)' $(BENCH_STAGES_DIR)/$*/logs/resets.log
	@echo "one stage $*: flat failed the latency check and resets the held-request rule, as expected"

# Cases beyond the design files' twelve runs, at the block, the grade and the trial top. The
# narrow lines after a wide field must fail on a resampler that preloads from the first position
# whatever the line's width.
BENCH_CASES_DIR ?= build/bench_cases
BENCH_CASES := narrow_after_wide
BENCH_CASES_GRADE := $(addsuffix +gap_cycle=5+gap_first=1+expect_folder=tests/cases/sinopia_dbc_93,$(BENCH_CASES))

.PHONY: bench-cases test-bench-cases

bench-cases:
	python3 -m model.expect --check $(addprefix tests/cases/,$(addsuffix .case,$(BENCH_CASES)))
	python3 -m model.expect --design designs/sinopia_dbc_93.json --out tests/cases/sinopia_dbc_93 \
	    --check $(addprefix tests/cases/,$(addsuffix .case,$(BENCH_CASES)))
	tests/bench/run_stages.sh $(BENCH_CASES_DIR)/block "" $(BENCH_CASES)
	DESIGN=designs/sinopia_dbc_93.json tests/bench/run_stages.sh $(BENCH_CASES_DIR)/grade LUMA_LEVEL_STAGE \
	    $(BENCH_CASES_GRADE)
	tests/bench/run_stages.sh $(BENCH_CASES_DIR)/top TRIAL_TOP,REGISTER_STAGES=1 $(BENCH_CASES)

test-bench-cases:
	rm -rf $(BENCH_CASES_DIR)/fixed_start
	mkdir -p $(BENCH_CASES_DIR)/fixed_start/rtl
	sed "s/assign past_tail = complete && /assign past_tail = 1'b0 \&\& /" rtl/resampler.sv \
	    > $(BENCH_CASES_DIR)/fixed_start/rtl/resampler.sv
	! cmp -s rtl/resampler.sv $(BENCH_CASES_DIR)/fixed_start/rtl/resampler.sv
	@if RTL_COPY=$(BENCH_CASES_DIR)/fixed_start/rtl tests/bench/run_stages.sh $(BENCH_CASES_DIR)/fixed_start "" \
	    narrow_after_wide; then echo "FAIL: a preload from the first position passed narrow_after_wide"; exit 1; fi
	grep -q 'eye l field 1 line 0 pixel 0: ' $(BENCH_CASES_DIR)/fixed_start/logs/narrow_after_wide.log
	@echo "narrow_after_wide failed with a preload from the first position, as expected"
