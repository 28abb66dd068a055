# The 92.8125 MHz grade: the block's RTL, floorplan and flow at the grade's period and
# port budgets, in folders of its own, so that the block's build is left as it is

GRADE_DESIGN := designs/sinopia_dbc_93.json
GRADE_SDC := constraints/sinopia_dbc_93.sdc
GRADE_CONFIG := signoff/sinopia_dbc_93.toml
GRADE_DIR ?= build/grade93
GRADE_FLOW_DIR ?= $(GRADE_DIR)/flow
GRADE_VIEWS_DIR ?= $(GRADE_DIR)/views
# The resets behind their scan bypass muxes as trees built for the latest arrival (0 leaves repair's buffering)
GRADE_RESET_TREE ?= 1
# Setup repair aims at the 1.1 ns spare-fix guard and 0.2 ns more, as detailed routing
# and extraction moved the block's slack by up to 0.1 ns
GRADE_SETUP_MARGIN ?= 1.3
GRADE_MAKE = $(MAKE) DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=$(GRADE_SDC) \
    FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_NETLIST=$(GRADE_DIR)/synth/sinopia_dbc.v FLOW_SDC=$(GRADE_SDC) \
    GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) RESET_TREE=$(GRADE_RESET_TREE) FLOW_ECO=yes VIEWS_DIR=$(GRADE_VIEWS_DIR) DFT_DIR=$(GRADE_DIR)/dft EQUIVALENCE_LAYOUT_DIR=$(GRADE_DIR)/equivalence_layout

.PHONY: grade-reset-report grade-flow grade-views grade-own-checks signoff-93 signoff-93-timing grade-stage-registers test-grade-stage-registers grade-equivalence grade-synth grade-place grade-grt grade-power grade-power-block grade-timing grade-timing-only grade-guard-grt grade-guard-timing test-grade-classes signoff-ci-93 signoff-early-93 signoff-early-93-placed

grade-synth:
	$(GRADE_MAKE) synth

# The grade's netlist against the block's, register by unit: the luma level stage (two partial sums of
# 20 bits in each eye) and its matching registers in the resamplers, nothing elsewhere
GRADE_STAGE_BITS = 40
grade-stage-registers: grade-synth synth
	python3 scripts/unit_registers.py $(GRADE_DIR)/synth/sinopia_dbc.v --base $(SYNTH_NETLIST) \
	    --stage-bits $(GRADE_STAGE_BITS) | tee $(GRADE_DIR)/synth/stage_registers.txt

# The block's netlist in the grade's place must fail the check
test-grade-stage-registers: synth
	if python3 scripts/unit_registers.py $(SYNTH_NETLIST) --base $(SYNTH_NETLIST) \
	    --stage-bits $(GRADE_STAGE_BITS) > build/stage_registers_fault.txt; then \
	    echo "FAIL: the block's netlist passed as the grade's"; exit 1; fi
	grep '^FAIL: u_resampler_l.u_luma holds 0 level stage registers' build/stage_registers_fault.txt

grade-equivalence: grade-synth
	$(GRADE_MAKE) equivalence EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence

grade-place:
	$(GRADE_MAKE) place

# Clock tree, repair and global route; the grade is not routed in detail
grade-grt:
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/4_1_grt.odb

# The same with setup repair aimed at the 1.1 ns guard rather than at 0.05 ns, to measure what
# sizing alone gives each class
GRADE_GUARD_DIR = $(GRADE_DIR)/guard
grade-guard-grt:
	$(GRADE_MAKE) FLOW_DIR=$(GRADE_GUARD_DIR)/flow GRADE_SETUP_MARGIN=1.1 $(GRADE_GUARD_DIR)/flow/4_1_grt.odb

grade-guard-timing: grade-guard-grt
	$(MAKE) grade-timing-only GRADE_FLOW_DIR=$(GRADE_GUARD_DIR)/flow GRADE_TIMING_DIR=$(GRADE_GUARD_DIR)/timing

# Setup in each mode at ss and hold at ff on the global route's parasitics, with the
# failing paths by class against the spare-fix guard
GRADE_TIMING_DIR ?= $(GRADE_DIR)/timing
grade-timing: grade-grt
	$(MAKE) grade-timing-only

grade-timing-only:
	@mkdir -p $(GRADE_TIMING_DIR)
	$(foreach mode,func shift capture,\
	    SIGNOFF_MODE=$(mode) FLOW_DIR=$(GRADE_FLOW_DIR) SDC_FILE=$(GRADE_SDC) SRAM_VIEWS=$(FLOW_SRAM_VIEWS) \
	    TIMING_DB=$(GRADE_FLOW_DIR)/4_1_grt.odb TIMING_OUT=$(GRADE_TIMING_DIR)/$(mode) \
	    $(PNR) scripts/grade_timing.tcl > $(GRADE_TIMING_DIR)/$(mode).log 2>&1 \
	    || { tail -20 $(GRADE_TIMING_DIR)/$(mode).log; exit 1; };)
	python3 scripts/grade_classes.py $(GRADE_TIMING_DIR) | tee $(GRADE_TIMING_DIR)/classes.txt

# The reset paths by kind of end in shift and capture, with the tree's cells and its delay from the pin
grade-reset-report:
	@mkdir -p $(GRADE_TIMING_DIR)
	$(foreach mode,shift capture,\
	    SIGNOFF_MODE=$(mode) FLOW_DIR=$(GRADE_FLOW_DIR) SDC_FILE=$(GRADE_SDC) SRAM_VIEWS=$(FLOW_SRAM_VIEWS) \
	    TIMING_DB=$(GRADE_FLOW_DIR)/4_1_grt.odb RESET_REPORT=$(GRADE_TIMING_DIR)/reset_$(mode).txt \
	    $(PNR) scripts/reset_tree_report.tcl > $(GRADE_TIMING_DIR)/reset_$(mode).log 2>&1 \
	    || { tail -20 $(GRADE_TIMING_DIR)/reset_$(mode).log; exit 1; };)
	cat $(GRADE_TIMING_DIR)/reset_shift.txt $(GRADE_TIMING_DIR)/reset_capture.txt

signoff-ci-93:
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage --out build/signoff_ci_93 -j 8

# The grade's constraints held to its limits on its synthesized netlist, and on its placement.
# On the netlist the scan pins' exceptions match no path before the chains are stitched, which
# signoff/pending lists as the sign-off command's; the placed design is judged in full.
signoff-early-93: grade-synth
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_DIR)/synth/sinopia_dbc.v -D synth=$(GRADE_DIR)/synth \
	    --out build/signoff_early_93 -j 8

signoff-early-93-placed: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_FLOW_DIR)/2_4_place.def -D synth=$(GRADE_DIR)/synth \
	    -D flow=$(GRADE_FLOW_DIR) --out build/signoff_early_93_placed -j 8

# The class summary must fail on a report that lost a path's slack line
test-grade-classes: grade-timing
	rm -rf $(GRADE_TIMING_DIR)/faults && mkdir -p $(GRADE_TIMING_DIR)/faults
	cp $(GRADE_TIMING_DIR)/*.figures $(GRADE_TIMING_DIR)/*.paths $(GRADE_TIMING_DIR)/faults/
	tac $(GRADE_TIMING_DIR)/func.paths | sed '0,/slack (/{/slack (/d}' | tac > $(GRADE_TIMING_DIR)/faults/func.paths
	if python3 scripts/grade_classes.py $(GRADE_TIMING_DIR)/faults > $(GRADE_TIMING_DIR)/faults/classes.txt 2>&1; then \
	    echo "FAIL: the class summary passed a report without a slack line"; exit 1; fi
	grep '^FAIL: .*func.paths: the last path has no slack line' $(GRADE_TIMING_DIR)/faults/classes.txt

# Power at the grade's clock: the workload's gate-level activity at 10.7744 ns on the netlist
# after global route, with placement-estimated wires; GRADE_POWER_BLOCK gives the block's
# layout at the same stage for comparison
grade-power: grade-grt
	$(GRADE_MAKE) power-estimate POWER_STAGE=4_1_grt POWER_DIR=$(GRADE_DIR)/power POWER_THREADS=4

grade-power-block:
	$(MAKE) power-estimate POWER_STAGE=4_1_grt POWER_DIR=$(GRADE_DIR)/power_block POWER_THREADS=4

# The grade laid out to GDS on the block's floorplan, its hand-off views and own checks
grade-flow:
	$(GRADE_MAKE) flow

grade-views:
	$(GRADE_MAKE) views scan-description

grade-own-checks:
	$(GRADE_MAKE) own-checks
	$(MAKE) grade-compare-abstract

# The grade's whole sign-off, and its timing and electrical checks between layouts
signoff-93: grade-flow grade-views
	$(SIGNOFF) run $(GRADE_CONFIG) -D synth=$(GRADE_DIR)/synth -D flow=$(GRADE_FLOW_DIR) -j 8 $(GRADE_SIGNOFF_FLAGS)
	$(MAKE) grade-own-checks

signoff-93-timing:
	$(SIGNOFF) run $(GRADE_CONFIG) --only slack,electrical -D synth=$(GRADE_DIR)/synth -D flow=$(GRADE_FLOW_DIR) \
	    --out build/signoff_timing_93 -j 8

# The grade's abstract against the block's: size, pins, obstructions and every other line the
# same, antenna figures aside, since they follow each layout's own wiring; a moved obstruction
# must fail
.PHONY: grade-compare-abstract grade-clock-report

# The grade's clk tree bounds: release 2.0's listed figures, 4.30 ns and 0.488 ns
GRADE_CLOCK_BOUNDS = --mean 4.30 --skew 0.488
# The grade's clk tree at ss on its routed layout; the grade's settings must reach make, or the
# block's stage list would rebuild the grade's folder from repair on
grade-clock-report:
	$(GRADE_MAKE) clock-report CLOCK_BOUNDS="$(GRADE_CLOCK_BOUNDS)"

grade-compare-abstract:
	diff <(grep -v ANTENNA $(VIEWS_DIR)/sinopia_dbc.lef) <(grep -v ANTENNA $(GRADE_VIEWS_DIR)/sinopia_dbc.lef)
	@echo "grade abstract: the block's, antenna figures aside"
	mkdir -p $(GRADE_VIEWS_DIR)/faults
	awk '/^ *OBS/ { obs = 1 } obs && !done && sub(/RECT  0 /, "RECT  0.46 ") { done = 1 } { print }' \
	    $(GRADE_VIEWS_DIR)/sinopia_dbc.lef > $(GRADE_VIEWS_DIR)/faults/moved_obstruction.lef
	! diff -q <(grep -v ANTENNA $(VIEWS_DIR)/sinopia_dbc.lef) <(grep -v ANTENNA $(GRADE_VIEWS_DIR)/faults/moved_obstruction.lef)
