# Sinopia-DBC: RTL to GDS, hand-off views and sign-off.
# The tool commands live in tools/; every stage writes under build/.

SHELL := /bin/bash
.DEFAULT_GOAL := flow

LUMA_TAPS ?=
SIGNOFF_CONFIG := signoff/sinopia_dbc.toml
SIGNOFF ?= signoff

include mk/front_end.mk
include tools/tools.mk
include mk/flow.mk
include tools/sim.mk
include tools/bench.mk
include mk/views.mk
include mk/clock.mk
include mk/eco.mk
include mk/power.mk
include mk/bench_stages.mk
include mk/bench_cadence.mk
include mk/top.mk
include mk/flat_timing.mk
include mk/top_checks.mk
include mk/grade.mk
include mk/survivors.mk

.PHONY: unit-port unit-resampler own-checks top-own-checks-all signoff-top signoff-ci-top signoff-early-top check-placed-spares test-placed-spare-check unit test ci coefficients check-coefficients model-check bench formal formal-bounded reset-x \
    signoff signoff-ci signoff-early signoff-timing views clean

# The test command of the README, which CI runs
test: ci

ci: check-coefficients check-cell-list check-sram-derate check-spare-plan test-audit model-check signoff-ci \
    gpl equivalence signoff-early check-floorplan check-placed-spares reset-x formal \
    eco-test-diff eco-test-spare-check signoff-ci-top signoff-early-top test-bench-stages test-views-hash \
    signoff-ci-93 signoff-early-93 test-bench-cadence bench-boundary-write test-bench-reset-rise test-survivors \
    signoff-early-93-placed grade-stage-registers test-grade-stage-registers grade-equivalence \
    bench-cases test-bench-cases unit-port unit-resampler

# Coefficient tables, generated for the RTL, the model and the testbench
coefficients:
	python3 scripts/coefficients.py

check-coefficients:
	mkdir -p build/coefficients/rtl build/coefficients/model build/coefficients/tests/cases
	python3 scripts/coefficients.py --root build/coefficients
	diff rtl/resampler_coefficients.sv build/coefficients/rtl/resampler_coefficients.sv
	diff model/coefficients.json build/coefficients/model/coefficients.json
	diff tests/cases/coefficients_luma.hex build/coefficients/tests/cases/coefficients_luma.hex
	diff tests/cases/coefficients_chroma.hex build/coefficients/tests/cases/coefficients_chroma.hex

# Reference model: its own tests, and the committed expectations regenerated; the grade's
# listed misses are reported as such and fail once they equal the model
model-check:
	python3 -m model.tests
	python3 -m model.expect --check
	python3 -m model.expect --design designs/sinopia_dbc_93.json --check --listed tests/cases/sinopia_dbc_93/listed_misses.txt

# Proofs of tests/formal: the loop unit's translation stays within 12 signed bits; it keeps
# its reset values until a line that the release did not cut has run; the gated flag delay
# equals the ungated one; the resampler and a copy with a changed chroma edge copy give the
# same outputs, layer by layer, with the filters apart. Task noreset must fail without the reset, and so must the bounded tasks
# below. Each task has its own work folder, so that they run side by side (FORMAL_JOBS).
# The .sby files find the generated copies through FORMAL_DIR in their environment.
FORMAL_DIR := build/formal
FORMAL_JOBS ?= 6
EDGE_COPY_PROOFS := raster short_lines $(addprefix within_,0 1 2 3 4 5 6 7 8 9) write_side read_side copies
# the longest first
FORMAL_RUNS := edge_copy_filter_luma edge_copy_raster translation_range loop_reset_proof loop_reset_noreset \
    $(addprefix edge_copy_,$(filter-out raster,$(EDGE_COPY_PROOFS))) edge_copy_filter_chroma \
    flag_delay_proof flag_delay_short
EDGE_COPY_RTL := $(FORMAL_DIR)/edge_copy/resampler.sv $(FORMAL_DIR)/edge_copy/resampler_mutant.sv

# Bounded runs from reset that must fail, each on its own assertion: reach (the changed arm
# runs under the rules), exposed (without the reset translation rule its value reaches an
# output), short_gap (with 181 clocks from a line's end to the start of the line after
# next, the write side runs two lines ahead). make formal runs them first, as they take
# longest.
FORMAL_BOUNDED := reach exposed short_gap
BOUNDED_FAILS_reach := arm_not_run
BOUNDED_FAILS_exposed := same_chroma_pixel
BOUNDED_FAILS_short_gap := write_side_ahead

# Every task that reads the flag delay, the resampler or the filter runs again at the
# setting LUMA_LEVEL_STAGE (task name ending in _grade), where the flag delay's taps are
# 167 and 183 and the luma filter has its level stage. The short_gap twin takes the rule at
# 180 clocks, since with the read tap one stage earlier the block's raster at 181 does not fail.
FORMAL_GRADE_BOUNDED := $(addsuffix _grade,$(FORMAL_BOUNDED))
FORMAL_GRADE_RUNS := $(addsuffix _grade,$(filter edge_copy_% flag_delay_%,$(FORMAL_RUNS)))
BOUNDED_FAILS_reach_grade := arm_not_run
BOUNDED_FAILS_exposed_grade := same_chroma_pixel
BOUNDED_FAILS_short_gap_grade := write_side_ahead

$(FORMAL_DIR)/edge_copy/resampler.sv: rtl/resampler.sv tests/formal/strip_assertions.py
	@mkdir -p $(dir $@)
	python3 tests/formal/strip_assertions.py $< $@.new && mv $@.new $@

$(FORMAL_DIR)/edge_copy/resampler_mutant.sv: rtl/resampler.sv tests/formal/strip_assertions.py
	@mkdir -p $(dir $@)
	python3 tests/formal/strip_assertions.py --mutant $< $@.new && mv $@.new $@

# each setting's task beside the block's, so that the long ones start first
formal: $(EDGE_COPY_RTL)
	$(MAKE) -j$(FORMAL_JOBS) $(addprefix formal-bounded-,$(FORMAL_BOUNDED) $(FORMAL_GRADE_BOUNDED)) \
	    $(addprefix formal-,$(foreach run,$(FORMAL_RUNS),$(run) $(filter $(run)_grade,$(FORMAL_GRADE_RUNS))))

formal-bounded: $(EDGE_COPY_RTL)
	$(MAKE) -j$(FORMAL_JOBS) $(addprefix formal-bounded-,$(FORMAL_BOUNDED))

.PHONY: formal-grade
formal-grade: $(EDGE_COPY_RTL)
	$(MAKE) -j$(FORMAL_JOBS) $(addprefix formal-bounded-,$(FORMAL_GRADE_BOUNDED)) $(addprefix formal-,$(FORMAL_GRADE_RUNS))

# The gated flag delay equals the one of release 1.2; a copy with counts one short must
# fail on the stages.
FLAG_DELAY_SHORT := $(FORMAL_DIR)/flag_delay/flag_segment_short.sv

$(FLAG_DELAY_SHORT): rtl/flag_segment.sv tests/formal/flag_delay_short.py
	@mkdir -p $(dir $@)
	python3 tests/formal/flag_delay_short.py $< $@.new && mv $@.new $@

formal-flag_delay_proof formal-flag_delay_proof_grade: formal-flag_delay_%: $(FLAG_DELAY_SHORT)
	cd tests/formal && FORMAL_DIR=$(abspath $(FORMAL_DIR)) sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/flag_delay flag_delay_equal.sby $* > /dev/null \
	    || { tail -20 $(CURDIR)/$(FORMAL_DIR)/flag_delay_$*/logfile.txt; exit 1; }
	@echo "$@: passed"

formal-flag_delay_short formal-flag_delay_short_grade: formal-flag_delay_%: $(FLAG_DELAY_SHORT)
	cd tests/formal && FORMAL_DIR=$(abspath $(FORMAL_DIR)) sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/flag_delay flag_delay_equal.sby $* > /dev/null \
	    || { tail -20 $(CURDIR)/$(FORMAL_DIR)/flag_delay_$*/logfile.txt; exit 1; }
	grep -q "Assert failed in flag_delay_equal: stages_equal" $(FORMAL_DIR)/flag_delay_$*/logfile.txt \
	    || { echo "$*: the failure is not on stages_equal"; grep "Assert failed" $(FORMAL_DIR)/flag_delay_$*/logfile.txt; exit 1; }
	@echo "$@: failed as expected on stages_equal"

formal-translation_range:
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/translation_range translation_range.sby > /dev/null \
	    || { tail -20 $(CURDIR)/$(FORMAL_DIR)/translation_range/logfile.txt; exit 1; }
	@echo "$@: passed"

formal-loop_reset_%:
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/loop_reset_$* loop_reset.sby $* > /dev/null \
	    || { tail -20 $(CURDIR)/$(FORMAL_DIR)/loop_reset_$*_$*/logfile.txt; exit 1; }
	@echo "$@: passed"

formal-edge_copy_filter_%:
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/edge_copy_filter_$* edge_copy_filter.sby $* > /dev/null \
	    || { tail -20 $(CURDIR)/$(FORMAL_DIR)/edge_copy_filter_$*_$*/logfile.txt; exit 1; }
	@echo "$@: passed"

formal-edge_copy_%: $(EDGE_COPY_RTL)
	cd tests/formal && FORMAL_DIR=$(abspath $(FORMAL_DIR)) sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/edge_copy_$* edge_copy.sby $* > /dev/null \
	    || { tail -20 $(CURDIR)/$(FORMAL_DIR)/edge_copy_$*_$*/logfile.txt; exit 1; }
	@echo "$@: passed"

# sby passes an expected failure, and the log must name the assertion
formal-bounded-%: $(EDGE_COPY_RTL)
	cd tests/formal && FORMAL_DIR=$(abspath $(FORMAL_DIR)) sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/edge_copy_$* edge_copy.sby $* > /dev/null \
	    || { tail -20 $(CURDIR)/$(FORMAL_DIR)/edge_copy_$*_$*/logfile.txt; exit 1; }
	grep -q "Assert failed in edge_copy:.*$(BOUNDED_FAILS_$*)" $(FORMAL_DIR)/edge_copy_$*_$*/logfile.txt \
	    || { echo "$*: the failure is not on $(BOUNDED_FAILS_$*)"; grep "Assert failed" $(FORMAL_DIR)/edge_copy_$*_$*/logfile.txt; exit 1; }
	@echo "$@: failed as expected on $(BOUNDED_FAILS_$*)"

# Unit benches of the RTL's units
unit:
	for script in tests/unit/run_*.sh; do bash $$script || exit 1; done

# the register port's and the resampler's benches alone, with their runs that must fail
unit-port:
	bash tests/unit/run_port.sh $(CURDIR)/build/port

unit-resampler:
	bash tests/unit/run_resampler.sh $(CURDIR)/build/resampler

# Testbench runs in Verilator, outside sign-off
bench:
	scripts/run_bench.sh

# Sign-off: the whole run, the CI subset and the early check on the placed design
# The project's own checks beside sign-off: scan shift, four-state reset, hold share,
# floorplan and scan targets, and the cell-list audit of the routed netlist
own-checks: reset-x scan-sim scan-fault hold-share check-floorplan spare-check test-placed-spare-check check-abstract-pins \
    test-views
	python3 scripts/audit_cells.py $(FLOW_DIR)/sinopia_dbc.v

# The trial top's own checks: scan, four-state reset, audit, hold share, its
# feed points and flat timing against the block models
top-own-checks-all: top-own-checks top-hold-share check-top-power-sources flat-timing test-flat-timing \
    top-clock-spread test-top-clock-spread

# SIGNOFF_FLAGS=--release for the release bars, --record to refresh runs/signoff.csv
# The block, the grade and the trial top; the block first, since the top's levels check needs its run
SIGNOFF_FLAGS ?=
TOP_SIGNOFF_CONFIG := signoff/sinopia_trial_top.toml
TOP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff: flow views scan-description
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D synth=$(SYNTH_DIR) -D flow=$(FLOW_DIR) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) signoff-93
	$(MAKE) signoff-top

signoff-top: top-flow
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -D synth=$(TOP_SYNTH_DIR) -D flow=$(TOP_FLOW_DIR) -D views=$(VIEWS_DIR) \
	    -j 8 $(TOP_SIGNOFF_FLAGS)
	$(MAKE) top-own-checks-all

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci -j 8

# The spare islands on the placed design, as CI builds it, and the check's
# faults there, where the fixed spares stand as in the routed layout and
# the copies are a quarter of the size
check-placed-spares:
	$(MAKE) spare-check SPARE_CHECK_STAGE=2_4_place

test-placed-spare-check:
	$(MAKE) test-spare-check SPARE_CHECK_STAGE=2_4_place

signoff-ci-top:
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff_ci_top -j 8

# The top's early check on its netlist with the block a black box, as CI builds no block views
signoff-early-top: $(TOP_EARLY_NETLIST)
	mkdir -p build/top/no_views
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --early $(TOP_EARLY_NETLIST) -D synth=$(TOP_EARLY_DIR) -D views=build/top/no_views \
	    --out build/signoff_early_top -j 8

signoff-early: $(FLOW_DIR)/2_4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_4_place.def --out build/signoff_early -j 8

signoff-timing:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff_timing -j 8

clean:
	rm -rf build/*
