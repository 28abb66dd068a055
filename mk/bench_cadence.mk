# Testbench at the speed grade's cadence and period, and its checks of the gap cadence

BENCH_CADENCE_DIR ?= build/bench_cadence
GRADE_DESIGN := designs/sinopia_dbc_93.json
GRADE_RUNS = $(shell python3 -m model.design --design $(GRADE_DESIGN) runs)

.PHONY: bench-grade model-check-grade bench-boundary-write test-bench-cadence test-bench-reset-rise

# The grade's twelve runs, at 10.7744 ns and N = 5
bench-grade:
	DESIGN=$(GRADE_DESIGN) tests/bench/run_stages.sh $(BENCH_CADENCE_DIR)/grade "" $(GRADE_RUNS)

model-check-grade:
	python3 -m model.expect --design $(GRADE_DESIGN) --check

# registers at each first gap that the block's and the grade's runs use, each at its design
# file's cadence and period: every log must show the boundary write requested
BOUNDARY_WRITE_FIRST_block := 10 9
BOUNDARY_WRITE_FIRST_grade := 1 2 3 4
BOUNDARY_WRITE_DESIGN_block := design.json
BOUNDARY_WRITE_DESIGN_grade := $(GRADE_DESIGN)
BOUNDARY_WRITE_NOTE := ^NOTE: 'write_boundary 0 24 0x07 0x0046' requested at [0-9.]* ns for the boundary on clk edge [0-9]*$$

bench-boundary-write: $(addprefix bench-boundary-write-,block grade)

bench-boundary-write-%:
	DESIGN=$(BOUNDARY_WRITE_DESIGN_$*) tests/bench/run_stages.sh $(BENCH_CADENCE_DIR)/boundary_$* "" \
	    $(addprefix registers+gap_first=,$(BOUNDARY_WRITE_FIRST_$*))
	@for first in $(BOUNDARY_WRITE_FIRST_$*); do \
	    log=$(BENCH_CADENCE_DIR)/boundary_$*/logs/registers+gap_first=$$first.log; \
	    grep -H -x "NOTE: gaps after every [0-9]* pixels of a line, the first after $$first" $$log || exit 1; \
	    grep -H "$(BOUNDARY_WRITE_NOTE)" $$log || exit 1; \
	done

# Sources that ignore part of the cadence, and a cadence that breaks the raster rule. The
# 1.4 source in the grade's registers run (N = 5) must fail the count of gaps and pixels,
# a source that ignores the first gap the moved block run (k = 9) on the places of its
# gaps, and N = 4 in flat the rule of one gap in 5 clocks, each with its own message.
CADENCE_FAULT_RUN_fixed := registers
CADENCE_FAULT_RUN_first := settings_change+gap_first=9
CADENCE_FAULT_RUN_rule := flat+gap_cycle=4+gap_first=3
CADENCE_FAULT_DESIGN_fixed := $(GRADE_DESIGN)
CADENCE_FAULT_DESIGN_first := design.json
CADENCE_FAULT_DESIGN_rule := design.json
CADENCE_FAULT_MESSAGE_fixed := ^ERROR: input field 0 line 0: 291 pixels and 29 gaps, expected 256 and 64$$
CADENCE_FAULT_MESSAGE_first := ^ERROR: input field 0 line 0: pixel 9 sent where a gap is due$$
CADENCE_FAULT_MESSAGE_rule := ^ERROR: input field 0 line 0: de low twice within 5 clocks of active video$$

test-bench-cadence: $(addprefix test-bench-cadence-,fixed first rule)

CADENCE_FAULT_SOURCE_fixed := $(BENCH_CADENCE_DIR)/fault_fixed/video_source.sv
CADENCE_FAULT_SOURCE_first := $(BENCH_CADENCE_DIR)/fault_first/video_source.sv
test-bench-cadence-fixed: $(CADENCE_FAULT_SOURCE_fixed)
test-bench-cadence-first: $(CADENCE_FAULT_SOURCE_first)

$(BENCH_CADENCE_DIR)/fault_%/video_source.sv: tb/video_source.sv tests/bench/source_fault.py
	@mkdir -p $(dir $@)
	python3 tests/bench/source_fault.py $* $< $@

test-bench-cadence-%:
	rm -rf $(BENCH_CADENCE_DIR)/fault_$*/logs
	@if SOURCE_COPY=$(CADENCE_FAULT_SOURCE_$*) DESIGN=$(CADENCE_FAULT_DESIGN_$*) \
	    tests/bench/run_stages.sh $(BENCH_CADENCE_DIR)/fault_$* "" '$(CADENCE_FAULT_RUN_$*)'; then \
	    echo "FAIL: the bench passed the fault $*"; exit 1; fi
	grep -m 1 '$(CADENCE_FAULT_MESSAGE_$*)' '$(BENCH_CADENCE_DIR)/fault_$*/logs/$(CADENCE_FAULT_RUN_$*).log'
	@echo "$*: $(CADENCE_FAULT_RUN_$*) failed on the gap cadence, as expected"

# A register port whose done flag reaches reg_ack two reg_clk edges late. In the block's resets
# run the access met by rst_n at field 4, line 15 then raises reg_ack on the fourth reg_clk edge
# after rst_n asserts, one past the three that the host allows, and the run must fail that rule.
# The held-request rule fails earlier in the same run, at field 2, line 1.
RESET_RISE_DIR := $(BENCH_CADENCE_DIR)/reset_rise
RESET_RISE_MESSAGE := ^ERROR: reg_ack rose at [0-9.]* ns while a domain is in reset$$

test-bench-reset-rise:
	rm -rf $(RESET_RISE_DIR)/logs
	@mkdir -p $(RESET_RISE_DIR)/rtl
	python3 tests/bench/late_ack.py rtl/register_port.sv $(RESET_RISE_DIR)/rtl/register_port.sv
	@if RTL_COPY=$(RESET_RISE_DIR)/rtl tests/bench/run_stages.sh $(RESET_RISE_DIR) "" resets; then \
	    echo "FAIL: the bench passed a register port whose reg_ack is two reg_clk edges late"; exit 1; fi
	grep -m 1 '$(RESET_RISE_MESSAGE)' $(RESET_RISE_DIR)/logs/resets.log
	@echo "late reg_ack: resets failed the rule for reg_ack rising during rst_n, as expected"
