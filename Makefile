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

.PHONY: own-checks check-placed-spares test-placed-spare-check unit test ci coefficients check-coefficients model-check bench formal formal-edge-copy reset-x \
    signoff signoff-ci signoff-early signoff-timing views clean

# The test command of the README, which CI runs
test: ci

ci: check-coefficients check-cell-list check-sram-derate check-spare-plan test-audit model-check signoff-ci \
    gpl equivalence signoff-early check-floorplan check-placed-spares reset-x formal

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

# Reference model: its own tests, and the committed expectations regenerated
model-check:
	python3 -m model.tests
	python3 -m model.expect --check tests/cases/*.case

# Proofs: the loop unit's translation stays within 12 signed bits; it keeps its reset
# values until a line that the release did not cut has run (with a run that must fail);
# the chroma edge copy's arm runs under the raster rules, and its value reaches an
# output once the reset translation rule is dropped (a run that must fail)
FORMAL_DIR := build/formal

$(FORMAL_DIR)/edge_copy/resampler.sv: rtl/resampler.sv tests/formal/strip_assertions.py
	@mkdir -p $(dir $@)
	python3 tests/formal/strip_assertions.py $< $@.new && mv $@.new $@

formal: $(FORMAL_DIR)/edge_copy/resampler.sv
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/translation_range translation_range.sby
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/loop_reset loop_reset.sby
	cd tests/formal && sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/edge_copy edge_copy.sby reach exposed

# The unbounded proof that the chroma edge copy never reaches an output; it has not
# closed (doc/verification.rst), so it stops after FORMAL_LIMIT seconds and then fails
FORMAL_LIMIT ?= 3600
formal-edge-copy: $(FORMAL_DIR)/edge_copy/resampler.sv
	cd tests/formal && timeout $(FORMAL_LIMIT) sby -f --prefix $(CURDIR)/$(FORMAL_DIR)/edge_copy edge_copy.sby proof

# Unit benches of the RTL's units
unit:
	for script in tests/unit/run_*.sh; do bash $$script || exit 1; done

# Testbench runs in Verilator, outside sign-off
bench:
	scripts/run_bench.sh

# Sign-off: the whole run, the CI subset and the early check on the placed design
# The project's own checks beside sign-off: scan shift, four-state reset, hold share,
# floorplan and scan targets, and the cell-list audit of the routed netlist
own-checks: reset-x scan-sim scan-fault hold-share check-floorplan spare-check test-placed-spare-check
	python3 scripts/audit_cells.py $(FLOW_DIR)/sinopia_dbc.v

# SIGNOFF_FLAGS=--release for the release bars, --record to refresh runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: flow views scan-description
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D synth=$(SYNTH_DIR) -D flow=$(FLOW_DIR) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci -j 8

# The spare islands on the placed design, as CI builds it, and the check's
# faults there, where the fixed spares stand as in the routed layout and
# the copies are a quarter of the size
check-placed-spares:
	$(MAKE) spare-check SPARE_CHECK_STAGE=2_4_place

test-placed-spare-check:
	$(MAKE) test-spare-check SPARE_CHECK_STAGE=2_4_place

signoff-early: $(FLOW_DIR)/2_4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_4_place.def --out build/signoff_early -j 8

signoff-timing:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff_timing -j 8

clean:
	rm -rf build/*
