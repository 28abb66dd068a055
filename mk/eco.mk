# Metal-only fixes on a routed layout. The base layout and its netlist, the
# test and RTL patches, and the fix's sign-off configuration are inputs, so
# that a fix on any release starts from these stages:
#   make eco ECO_BASE_DIR=... ECO_BASE_NETLIST=... ECO_PATCH_TEST=... ECO_PATCH_RTL=...
# The patches are applied to copies under ECO_DIR. Every step is redone when
# the content of its inputs changes, as in mk/flow.mk. Release 1.2's fix was
# made with these stages from the 1.1 layout at commit 13e3e7a.

ECO_DIR := build/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCH_TEST ?=
ECO_PATCH_RTL ?=
ECO_SOURCES := design.json scripts/eco_source.py \
    $(sort $(shell find rtl tb tests/cases model -type f -not -path '*__pycache__*' 2>/dev/null))
# The base build, by its own folders, whatever a sub-make sets
ECO_BASE_DIR ?= build/flow
ECO_BASE := $(ECO_BASE_DIR)/sinopia_dbc.def
ECO_BASE_NETLIST ?= build/synth/sinopia_dbc.v
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/sinopia_dbc.v
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
ECO_VIEWS_DIR := $(ECO_DIR)/views

# The one failure that the new test must give on the base RTL
ECO_OLD_ERROR ?=

# The fix's sign-off configuration, with its [frozen] table
ECO_SIGNOFF_CONFIG ?=

# A step that needs an input stops with its name
eco_need = $(if $($(1)),,$(error $(1) is not set: a fix needs $(2)))

# The sub-makes that read the fixed layout set FLOW_STAGES=no, and see none of these rules
ifneq ($(FLOW_STAGES),no)

.PHONY: eco eco-sources eco-tests eco-test-old eco-bench eco-model-check eco-synth eco-map eco-layout \
    eco-views eco-own-checks eco-signoff eco-signoff-ci eco-test-diff eco-test-spare-check eco-test-fix-spares eco-equivalence

eco: eco-layout $(ECO_FLOW_DIR)/sinopia_dbc.gds $(ECO_FLOW_DIR)/sinopia_dbc.png $(ECO_FLOW_DIR)/eco_fix.png

# Content hash of a step's inputs: NAME, files
define eco_sum
$(ECO_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Patched copies: the test alone on the base RTL, and the test with the fix
$(eval $(call eco_sum,old,$(ECO_SOURCES) $(ECO_PATCH_TEST)))
$(eval $(call eco_sum,src,$(ECO_SOURCES) $(ECO_PATCH_TEST) $(ECO_PATCH_RTL)))

$(ECO_DIR)/old/design.json: $(ECO_DIR)/old.sum
	$(call eco_need,ECO_PATCH_TEST,the test patch)
	python3 scripts/eco_source.py $(ECO_DIR)/old $(ECO_PATCH_TEST)

$(ECO_DIR)/src/design.json: $(ECO_DIR)/src.sum
	$(call eco_need,ECO_PATCH_RTL,the RTL patch)
	python3 scripts/eco_source.py $(ECO_DIR)/src $(ECO_PATCH_TEST) $(ECO_PATCH_RTL)

eco-sources: $(ECO_DIR)/old/design.json $(ECO_DIR)/src/design.json

# The new test fails on the base RTL on exactly one line; with the fix every run passes
eco-tests: eco-test-old eco-bench eco-model-check

eco-test-old: $(ECO_DIR)/old/design.json
	$(call eco_need,ECO_OLD_ERROR,the failure that the test gives on the base RTL)
	if DESIGN_JSON=$(ECO_DIR)/old/design.json BENCH_CASES=$(ECO_DIR)/old/tests/cases \
	    BENCH_OUT=$(ECO_DIR)/bench_old scripts/run_bench.sh resets; then \
	    echo "the new test passed on the base RTL"; exit 1; fi
	grep '^ERROR' $(ECO_DIR)/bench_old/logs/resets.log
	[ "$$(grep '^ERROR' $(ECO_DIR)/bench_old/logs/resets.log)" = "$(ECO_OLD_ERROR)" ]

eco-bench: $(ECO_DIR)/src/design.json
	DESIGN_JSON=$(ECO_DIR)/src/design.json BENCH_CASES=$(ECO_DIR)/src/tests/cases \
	    BENCH_OUT=$(ECO_DIR)/bench scripts/run_bench.sh

eco-model-check: $(ECO_DIR)/src/design.json
	cd $(ECO_DIR)/src && python3 -m model.tests > /dev/null && python3 -m model.expect --check tests/cases/*.case

# Synthesis of the patched RTL with the project's synthesis script
eco-synth: $(ECO_NETLIST)

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_DIR)/src/design.json
	$(MAKE) synth DESIGN_JSON=$(ECO_DIR)/src/design.json SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

# The changed registers, and the fix mapped onto spares of the base layout
$(eval $(call eco_sum,diff,$(ECO_BASE_NETLIST) $(ECO_NETLIST) scripts/eco_diff.py))
$(ECO_DIR)/diff.json: $(ECO_DIR)/diff.sum
	python3 scripts/eco_diff.py $(ECO_BASE_NETLIST) $(ECO_NETLIST) --liberty $(ECO_LIBERTY) --output $@

$(ECO_DIR)/reach_buf_4.tcl: scripts/spare_plan.py constraints/sinopia_dbc.sdc
	@mkdir -p $(ECO_DIR)
	python3 scripts/spare_plan.py --driver buf_4 --output $@ > /dev/null

$(eval $(call eco_sum,map,$(ECO_DIR)/diff.json $(ECO_BASE) $(ECO_DIR)/reach_buf_4.tcl scripts/eco_map.py \
    scripts/eco_diff.py flow/settings/spare_plan.tcl flow/settings/eco.tcl))
$(ECO_DIR)/fix.json: $(ECO_DIR)/map.sum $(ECO_BASE_DIR)/sinopia_dbc.odb
	python3 scripts/eco_map.py $(ECO_DIR)/diff.json --def $(ECO_BASE) --lef $(ECO_CELL_LEF) --liberty $(ECO_LIBERTY) \
	    --reach flow/settings/spare_plan.tcl --buffer-reach $(ECO_DIR)/reach_buf_4.tcl --layers flow/settings/eco.tcl \
	    --tcl $(ECO_DIR)/fix.tcl --output $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["spares"]))' $@ > $(ECO_DIR)/spares_used.txt

$(ECO_DIR)/fix.tcl $(ECO_DIR)/spares_used.txt: $(ECO_DIR)/fix.json ;

eco-map: $(ECO_DIR)/fix.json

# The finish stage writes the base DEF beside its database
$(ECO_BASE): $(ECO_BASE_DIR)/sinopia_dbc.odb ;

# Layout stages on the base routed DEF: edits, route of the touched nets, splice, checks and timing
ECO_NETS = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["nets"]))' $(ECO_DIR)/fix.json)
ECO_ENV = FLOW_DIR=$(ECO_FLOW_DIR) SRAM_VIEWS=$(FLOW_SRAM_VIEWS) SDC_FILE=$(FLOW_SDC) DONT_USE_FILE=$(FLOW_CELL_LIST) \
    ECO_EDITS=$(ECO_DIR)/fix.tcl ECO_NETS="$(ECO_NETS)"

# Stage NAME: script, input, output, other inputs
define eco_stage
$(eval $(call eco_sum,$(1),$(3) flow/$(2).tcl $(5) $(FLOW_SHARED) $(ECO_DIR)/fix.json))
$(4): $(ECO_DIR)/$(1).sum
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@echo "stage $(1)"
	@$$(ECO_ENV) STAGE_IN=$(3) STAGE_OUT=$$@ \
	    /usr/bin/time -f '$(1) %e s %M kB' -o $(ECO_FLOW_DIR)/logs/$(1).time \
	    $(PNR) flow/$(2).tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -25 $(ECO_FLOW_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -h '^eco_' $(ECO_FLOW_DIR)/logs/$(1).log || true
endef

$(eval $(call eco_stage,eco_1_edit,eco_edit,$(ECO_BASE),$(ECO_FLOW_DIR)/eco_1_edit.def,$(ECO_DIR)/fix.tcl))
$(eval $(call eco_stage,eco_2_route,eco_route,$(ECO_FLOW_DIR)/eco_1_edit.def,$(ECO_FLOW_DIR)/eco_2_route.def,flow/settings/eco.tcl flow/settings/route.tcl))

$(eval $(call eco_sum,eco_3_splice,$(ECO_FLOW_DIR)/eco_1_edit.def $(ECO_FLOW_DIR)/eco_2_route.def scripts/eco_splice.py $(ECO_DIR)/fix.json))
$(ECO_FLOW_DIR)/eco_3_splice.def: $(ECO_DIR)/eco_3_splice.sum
	python3 scripts/eco_splice.py $(ECO_FLOW_DIR)/eco_1_edit.def $(ECO_FLOW_DIR)/eco_2_route.def $@ $(ECO_NETS)

$(eval $(call eco_stage,eco_4_finish,eco_finish,$(ECO_FLOW_DIR)/eco_3_splice.def,$(ECO_FLOW_DIR)/sinopia_dbc.odb,flow/settings/cts.tcl flow/settings/route.tcl))

eco-layout: $(ECO_FLOW_DIR)/sinopia_dbc.odb
	cat $(ECO_FLOW_DIR)/reports/sinopia_dbc.txt

# GDS and picture by the same steps as the base layout
$(ECO_FLOW_DIR)/sinopia_dbc.gds: $(ECO_FLOW_DIR)/sinopia_dbc.odb flow/merge_gds.py flow/settings/common.tcl
	$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) $(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd def_file=$(ECO_FLOW_DIR)/sinopia_dbc.def -rd gds_file=$@ > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	tail -3 $(ECO_FLOW_DIR)/logs/gds.log

$(ECO_FLOW_DIR)/sinopia_dbc.png: $(ECO_FLOW_DIR)/sinopia_dbc.odb flow/picture.tcl
	$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW_DIR)/sinopia_dbc.def \
	    PICTURE=$(abspath $@) PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }

# The fix's wires alone, from the scratch route where no other net has any,
# in the window ECO_PICTURE_AREA (x1 y1 x2 y2 um; 1.2 used 1225 940 1485 1060)
ECO_PICTURE_AREA ?=
$(ECO_FLOW_DIR)/eco_fix.png: $(ECO_FLOW_DIR)/eco_2_route.def flow/picture.tcl
	$(call eco_need,ECO_PICTURE_AREA,a window for the picture of its wires)
	$(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(abspath $@) \
	    PICTURE_WIDTH=900 PICTURE_AREA="$(ECO_PICTURE_AREA)" $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(ECO_FLOW_DIR)/logs/picture_fix.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/picture_fix.log; exit 1; }

# The comparison must find nothing between a netlist and itself, and a gate changed by hand
eco-test-diff: $(ECO_BASE_NETLIST)
	mkdir -p $(ECO_DIR)
	set -o pipefail; python3 scripts/eco_diff.py $(ECO_BASE_NETLIST) $(ECO_BASE_NETLIST) --liberty $(ECO_LIBERTY) \
	    --output $(ECO_DIR)/diff_same.json | tee $(ECO_DIR)/diff_same.log
	grep -q ' 0 changed' $(ECO_DIR)/diff_same.log
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(ECO_BASE_NETLIST) > $(ECO_DIR)/diff_fault.v
	# a changed gate with no new signal in its cone is not mappable, so the script may also stop on it
	set -o pipefail; python3 scripts/eco_diff.py $(ECO_BASE_NETLIST) $(ECO_DIR)/diff_fault.v --liberty $(ECO_LIBERTY) \
	    --output $(ECO_DIR)/diff_fault.json 2>&1 | tee $(ECO_DIR)/diff_fault.log \
	    || grep -q 'changed without a new signal in its cone' $(ECO_DIR)/diff_fault.log
	grep -q ' [1-9][0-9]* changed' $(ECO_DIR)/diff_fault.log

# The fixed netlist proved equal to the patched RTL, register by register
eco-equivalence: $(ECO_FLOW_DIR)/sinopia_dbc.odb
	$(MAKE) equivalence-layout EQUIVALENCE_LAYOUT_DB=$(ECO_FLOW_DIR)/sinopia_dbc.odb EQUIVALENCE_LAYOUT_DIR=build/equivalence_eco \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DIR)/src/design.json FLOW_STAGES=no

# The list of used spares on the base layout's placed stage, where every
# spare is tied: the check must reject a list that names a tied spare and one
# that names no spare
ECO_SPARE_CHECK = $(SPARE_ENV) CHECK_DEF=$(1) SPARE_USED=$(2) $(OPENROAD) -no_init -exit scripts/spare_check.tcl
ECO_PLACED := $(ECO_BASE_DIR)/2_4_place.def

eco-test-spare-check: $(ECO_BASE_DIR)/2_4_place.odb
	mkdir -p $(ECO_DIR)/faults
	awk '$$1 == "-" && $$2 ~ /^spare_g[0-9]+_[0-9]+_[a-z0-9]+_[0-9]+_[0-9]+$$/ { print $$2; exit }' $(ECO_PLACED) > $(ECO_DIR)/faults/spares_tied.txt
	[ -s $(ECO_DIR)/faults/spares_tied.txt ]
	if $(call ECO_SPARE_CHECK,$(ECO_PLACED),$(ECO_DIR)/faults/spares_tied.txt) > $(ECO_DIR)/faults/spare_tied.check 2>&1; then \
	    echo "spare check passed a listed spare that is still tied"; exit 1; fi
	grep '^FAIL used:' $(ECO_DIR)/faults/spare_tied.check
	echo u_capture.start_seen > $(ECO_DIR)/faults/spares_strange.txt
	if $(call ECO_SPARE_CHECK,$(ECO_PLACED),$(ECO_DIR)/faults/spares_strange.txt) > $(ECO_DIR)/faults/spare_strange.check 2>&1; then \
	    echo "spare check passed a used list that names no spare"; exit 1; fi
	grep '^FAIL used:' $(ECO_DIR)/faults/spare_strange.check

# On a fixed layout, the check passes with the list of used spares and
# rejects the layout without it and a list that adds a spare still tied
eco-test-fix-spares: $(ECO_FLOW_DIR)/sinopia_dbc.odb $(ECO_DIR)/fix.json
	mkdir -p $(ECO_DIR)/faults
	$(call ECO_SPARE_CHECK,$(ECO_FLOW_DIR)/sinopia_dbc.def,$(ECO_DIR)/spares_used.txt) > $(ECO_DIR)/faults/spare_good.check 2>&1 \
	    || { sed -n '/^spare check/,$$p' $(ECO_DIR)/faults/spare_good.check; exit 1; }
	grep -E '^(PASS|NOTE) (reach|used)' $(ECO_DIR)/faults/spare_good.check
	if $(call ECO_SPARE_CHECK,$(ECO_FLOW_DIR)/sinopia_dbc.def,) > $(ECO_DIR)/faults/spare_unlisted.check 2>&1; then \
	    echo "spare check passed used spares as tied"; exit 1; fi
	grep -E '^FAIL (inputs|outputs):' $(ECO_DIR)/faults/spare_unlisted.check
	{ cat $(ECO_DIR)/spares_used.txt; awk '$$1 == "-" && $$2 ~ /^spare_g[0-9]+_[0-9]+_xor2_2_[0-9]+$$/ { print $$2; exit }' $(ECO_BASE); } \
	    > $(ECO_DIR)/faults/spares_idle.txt
	if $(call ECO_SPARE_CHECK,$(ECO_FLOW_DIR)/sinopia_dbc.def,$(ECO_DIR)/faults/spares_idle.txt) > $(ECO_DIR)/faults/spare_idle.check 2>&1; then \
	    echo "spare check passed a listed spare that is still tied"; exit 1; fi
	grep '^FAIL used:' $(ECO_DIR)/faults/spare_idle.check

# Hand-off views and the project's own checks on the fixed layout. The
# sub-make is told that the layout folder holds no flow stages, so that
# nothing there is rebuilt from the base layout's stages.
ECO_CHECK_VARS = FLOW_DIR=$(ECO_FLOW_DIR) FLOW_STAGES=no SYNTH_DIR=$(ECO_SYNTH_DIR) \
    DESIGN_JSON=$(ECO_DIR)/src/design.json VIEWS_DIR=$(ECO_VIEWS_DIR) DFT_DIR=$(ECO_DIR)/dft

eco-views: eco $(VIEWS_DIR)/sinopia_dbc.lef
	mkdir -p $(ECO_DIR)/faults
	cp $(ECO_BASE_DIR)/hold_cells_*.txt $(ECO_FLOW_DIR)/
	$(MAKE) $(ECO_CHECK_VARS) views scan-description
	python3 scripts/compare_lef.py $(VIEWS_DIR)/sinopia_dbc.lef $(ECO_VIEWS_DIR)/sinopia_dbc.lef
	sed '0,/RECT  [0-9]/s/RECT  \([0-9]\)/RECT  9\1/' $(ECO_VIEWS_DIR)/sinopia_dbc.lef > $(ECO_DIR)/faults/moved_pin.lef
	! python3 scripts/compare_lef.py $(VIEWS_DIR)/sinopia_dbc.lef $(ECO_DIR)/faults/moved_pin.lef

# The placement is the base layout's, which [frozen] holds, so the floorplan
# and placed-spare checks run on its placed stage.
eco-own-checks: eco
	cp $(ECO_BASE_DIR)/hold_cells_*.txt $(ECO_FLOW_DIR)/
	$(MAKE) $(ECO_CHECK_VARS) SPARE_USED=$(abspath $(ECO_DIR)/spares_used.txt) \
	    reset-x scan-sim scan-fault hold-share spare-check
	$(MAKE) check-floorplan test-placed-spare-check
	python3 scripts/audit_cells.py $(ECO_FLOW_DIR)/sinopia_dbc.v

eco-signoff-ci: $(ECO_DIR)/src/design.json
	$(call eco_need,ECO_SIGNOFF_CONFIG,its own sign-off configuration)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_eco_ci -j 8

eco-signoff: eco-views
	$(call eco_need,ECO_SIGNOFF_CONFIG,its own sign-off configuration)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) eco-own-checks

endif
