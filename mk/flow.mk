# Layout stages from the synthesized netlist to GDS. Each stage saves its
# database in FLOW_DIR and runs again only when the content of its inputs
# changes: a stage's .sum holds the hashes of its script, settings, inputs and
# the database before it, and is rewritten only when they differ.

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/sinopia_dbc.v
FLOW_SDC ?= constraints/sinopia_dbc.sdc
FLOW_CELL_LIST ?= flow/dont_use.txt
FLOW_SRAM_VIEWS ?= build/sram_views
FLOW_PICTURE_WIDTH ?= 1600
OPENROAD ?= openroad
KLAYOUT ?= klayout

include tools/pnr.mk
$(if $(PNR),,$(error PNR, the router's command line, is not set))

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
    DONT_USE_FILE=$(FLOW_CELL_LIST) SRAM_VIEWS=$(FLOW_SRAM_VIEWS)
# The SRAM views by name, not by wildcard: a wildcard read before they are
# built leaves them out of the stage hashes, and a later make then redoes
# every stage
FLOW_SHARED = flow/common.tcl flow/settings/common.tcl $(FLOW_SDC) $(FLOW_CELL_LIST) \
    $(sort $(foreach macro,$(SRAM_MACROS),$(FLOW_SRAM_VIEWS)/$(macro).lef $(FLOW_SRAM_VIEWS)/$(macro)_TT_1p8V_25C.lib))

.PHONY: flow floorplan place gpl cts route recover test-recover-check power-activity power-report finish gds picture check-floorplan check-spare-plan hold-share test-checks flow-times clock-report test-clock-bounds sram-hold FORCE
FORCE:

# Stage NAME: script, database before it, other inputs
define flow_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs
	@echo "stage $(1)"
	@$(FLOW_ENV) STAGE_IN=$(3) STAGE_OUT=$$@ \
	    /usr/bin/time -f '$(1) %e s %M kB' -o $(FLOW_DIR)/logs/$(1).time \
	    $(PNR) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -25 $(FLOW_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@cat $(FLOW_DIR)/logs/$(1).time

$(FLOW_DIR)/$(1).sum: $(3) flow/$(2).tcl $(4) $(FLOW_SHARED) FORCE
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(3) flow/$(2).tcl $(4) $(FLOW_SHARED) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# RESET_TREE=1 adds a stage between the clock tree and repair that builds
# the nets behind the scan bypass muxes of the resets as trees (a speed
# grade's setting; the block's stages are the same without it)
RESET_TREE ?=
REPAIR_FROM = $(if $(filter 1,$(RESET_TREE)),3_1_reset,3_1_cts)

# FLOW_STAGES=no for a layout folder that these stages did not build, such
# as the metal-only fix's, so that make reads it and rebuilds nothing there
ifneq ($(FLOW_STAGES),no)
$(eval $(call flow_stage,1_1_floorplan,floorplan,$(FLOW_NETLIST),flow/settings/floorplan.tcl flow/settings/pdn.tcl scripts/scan_swap.tcl))
$(eval $(call flow_stage,1_2_tapcell,tapcell,$(FLOW_DIR)/1_1_floorplan.odb,flow/settings/pdn.tcl))
$(eval $(call flow_stage,1_3_pdn,pdn,$(FLOW_DIR)/1_2_tapcell.odb,flow/settings/pdn.tcl))
$(eval $(call flow_stage,1_4_scan,scan_swap,$(FLOW_DIR)/1_3_pdn.odb,scripts/scan_swap.tcl))
$(eval $(call flow_stage,2_1_gpl,global_place,$(FLOW_DIR)/1_4_scan.odb,flow/settings/place.tcl))
$(eval $(call flow_stage,2_2_stitch,scan_stitch,$(FLOW_DIR)/2_1_gpl.odb,flow/settings/place.tcl scripts/scan_stitch.tcl scripts/scan_chains.tcl))
$(eval $(call flow_stage,2_3_spares,spares,$(FLOW_DIR)/2_2_stitch.odb,flow/settings/place.tcl flow/settings/spares.tcl flow/settings/spare_plan.tcl))
$(eval $(call flow_stage,2_4_place,detail_place,$(FLOW_DIR)/2_3_spares.odb,flow/settings/place.tcl))
$(eval $(call flow_stage,3_1_cts,cts,$(FLOW_DIR)/2_4_place.odb,flow/settings/cts.tcl flow/clock_balance.tcl))
ifeq ($(RESET_TREE),1)
$(eval $(call flow_stage,3_1_reset,reset_tree,$(FLOW_DIR)/3_1_cts.odb,flow/settings/place.tcl flow/settings/reset_tree.tcl))
endif
$(eval $(call flow_stage,3_2_repair,repair_timing,$(FLOW_DIR)/$(REPAIR_FROM).odb,flow/settings/place.tcl flow/settings/cts.tcl))
$(eval $(call flow_stage,3_3_hold,repair_hold,$(FLOW_DIR)/3_2_repair.odb,flow/settings/cts.tcl))
$(eval $(call flow_stage,4_1_grt,global_route,$(FLOW_DIR)/3_3_hold.odb,flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/clock_balance.tcl))
$(eval $(call flow_stage,4_2_route,detail_route,$(FLOW_DIR)/4_1_grt.odb,flow/settings/cts.tcl flow/settings/route.tcl))
$(eval $(call flow_stage,4_3_recover,recover_power,$(FLOW_DIR)/4_2_route.odb,flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/recover.tcl scripts/power_cell_check.py))
# FLOW_ECO=yes adds a timing ECO on the routed database ahead of the finish,
# which the block and the grade both take
FLOW_ECO ?= yes
ifeq ($(FLOW_ECO),yes)
$(eval $(call flow_stage,4_4_eco,eco_timing,$(FLOW_DIR)/4_3_recover.odb,flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco_timing.tcl flow/clock_balance.tcl))
$(eval $(call flow_stage,sinopia_dbc,finish,$(FLOW_DIR)/4_4_eco.odb,flow/settings/cts.tcl flow/settings/route.tcl))
else
$(eval $(call flow_stage,sinopia_dbc,finish,$(FLOW_DIR)/4_3_recover.odb,flow/settings/cts.tcl flow/settings/route.tcl))
endif
endif

# The cell-list check of power recovery must reject a listed cell among the swapped-in ones
RECOVER_FAULT_CELL = $(shell grep -v '^\#' $(FLOW_CELL_LIST) | head -1)
test-recover-check: $(FLOW_DIR)/4_3_recover.odb
	mkdir -p $(FLOW_DIR)/faults
	python3 scripts/power_cell_check.py $(FLOW_DIR)/recover_cells.txt $(FLOW_CELL_LIST)
	{ cat $(FLOW_DIR)/recover_cells.txt; echo "resized recover_fault sky130_fd_sc_hd__inv_1 $(RECOVER_FAULT_CELL)"; } \
	    > $(FLOW_DIR)/faults/recover_cells.txt
	if python3 scripts/power_cell_check.py $(FLOW_DIR)/faults/recover_cells.txt $(FLOW_CELL_LIST) \
	    > $(FLOW_DIR)/faults/recover.check 2>&1; then echo "cell-list check passed $(RECOVER_FAULT_CELL)"; exit 1; fi
	cat $(FLOW_DIR)/faults/recover.check
	grep -q '^FAIL listed cell swapped in: recover_fault $(RECOVER_FAULT_CELL)$$' $(FLOW_DIR)/faults/recover.check

# Power at the typical corner on extracted wires, with the activity of a
# gate-level workload run (power-activity, about 25 minutes) or, without
# one, a default activity of 0.1; then repair's cells by origin with theirs
POWER_DIR ?= build/power
POWER_SAIF ?= $(POWER_DIR)/activity/workload.saif
POWER_STAGE ?= sinopia_dbc
power-activity: $(FLOW_DIR)/$(POWER_STAGE).odb
	scripts/power_activity.sh $(FLOW_DIR)/$(POWER_STAGE).v $(POWER_DIR)/activity

power-report: $(FLOW_DIR)/$(POWER_STAGE).odb
	mkdir -p $(POWER_DIR)/$(POWER_STAGE)
	$(FLOW_ENV) POWER_DB=$< POWER_OUT=$(POWER_DIR)/$(POWER_STAGE) POWER_SAIF=$(wildcard $(POWER_SAIF)) \
	    $(PNR) scripts/power_report.tcl > $(POWER_DIR)/$(POWER_STAGE)/power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$(POWER_STAGE)/power.log; exit 1; }
	grep -A10 '^activity' $(POWER_DIR)/$(POWER_STAGE)/power.log
	python3 scripts/power_cells.py --flow $(FLOW_DIR) --final $(FLOW_DIR)/$(POWER_STAGE).v \
	    --power $(POWER_DIR)/$(POWER_STAGE)/instances.json | tee $(POWER_DIR)/$(POWER_STAGE)/cells.txt

floorplan: $(FLOW_DIR)/1_4_scan.odb
gpl: $(FLOW_DIR)/2_2_stitch.odb
place: $(FLOW_DIR)/2_4_place.odb
cts: $(FLOW_DIR)/3_3_hold.odb
route: $(FLOW_DIR)/4_2_route.odb
recover: $(FLOW_DIR)/4_3_recover.odb
finish: $(FLOW_DIR)/sinopia_dbc.odb
flow: gds picture hold-share check-floorplan

# GDS: the routed DEF with the cells' and SRAMs' own layouts
gds: $(FLOW_DIR)/sinopia_dbc.gds

$(FLOW_DIR)/sinopia_dbc.gds: $(FLOW_DIR)/sinopia_dbc.odb flow/merge_gds.py flow/settings/common.tcl
	$(FLOW_ENV) $(KLAYOUT) -zz -r flow/merge_gds.py \
	    -rd def_file=$(FLOW_DIR)/sinopia_dbc.def -rd gds_file=$@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	tail -3 $(FLOW_DIR)/logs/gds.log

# Picture of the routed layout; any stage's DEF with FLOW_PICTURE_STAGE
FLOW_PICTURE_STAGE ?= sinopia_dbc
picture: $(FLOW_DIR)/$(FLOW_PICTURE_STAGE).png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE=$(abspath $@) \
	    PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(FLOW_DIR)/logs/picture_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture_$*.log; exit 1; }

# Floorplan and scan targets on the placed design
FLOOR_CHECK_STAGE ?= 2_4_place
check-floorplan: $(FLOW_DIR)/$(FLOOR_CHECK_STAGE).odb
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/$(FLOOR_CHECK_STAGE).def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Hold buffers as a share of cell area
hold-share: $(FLOW_DIR)/sinopia_dbc.odb
	$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/sinopia_dbc.def HOLD_LISTS="$(wildcard $(FLOW_DIR)/hold_cells_*.txt)" \
	    $(OPENROAD) -no_init -exit scripts/hold_share.tcl

# Time and peak memory of each stage run so far
flow-times:
	@cat $(sort $(wildcard $(FLOW_DIR)/logs/*.time))

# Each check must reject a faulty copy of the placed design
FLOOR_FAULTS = orientation pin_side keepout chain supply
test-checks: $(FLOW_DIR)/$(FLOOR_CHECK_STAGE).odb $(FLOW_DIR)/sinopia_dbc.odb
	mkdir -p $(FLOW_DIR)/faults
	for fault in $(FLOOR_FAULTS); do \
	    $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/$(FLOOR_CHECK_STAGE).def FAULT=$$fault FAULTY_DEF=$(FLOW_DIR)/faults/$$fault.def \
	        $(OPENROAD) -no_init -exit tests/cases/floorplan_faults.tcl > $(FLOW_DIR)/faults/$$fault.log 2>&1 || exit 1; \
	    if $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/faults/$$fault.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	        > $(FLOW_DIR)/faults/$$fault.check 2>&1; then echo "floorplan check passed a $$fault fault"; exit 1; fi; \
	    grep '^FAIL' $(FLOW_DIR)/faults/$$fault.check | sed "s/^/$$fault: /"; \
	done
	if $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/sinopia_dbc.def HOLD_LISTS=tests/cases/hold_cells_everything.txt \
	    $(OPENROAD) -no_init -exit scripts/hold_share.tcl > $(FLOW_DIR)/faults/hold.check 2>&1; then \
	    echo "hold share passed every cell as a hold cell"; exit 1; fi
	grep '^FAIL' $(FLOW_DIR)/faults/hold.check

# Spare cells: the mix of each island, reach over the rows and tie-offs
.PHONY: spare-check test-spare-check
SPARE_CHECK_STAGE ?= sinopia_dbc
SPARE_SETTINGS ?= flow/settings/spares.tcl
SPARE_PLAN ?= flow/settings/spare_plan.tcl
SPARE_USED ?=
SPARE_ENV = $(FLOW_ENV) SPARE_SETTINGS=$(SPARE_SETTINGS) SPARE_PLAN=$(SPARE_PLAN) SPARE_USED=$(SPARE_USED)
SPARE_DEF = $(FLOW_DIR)/$(SPARE_CHECK_STAGE).def
spare-check: $(FLOW_DIR)/$(SPARE_CHECK_STAGE).odb
	$(SPARE_ENV) CHECK_DEF=$(SPARE_DEF) $(OPENROAD) -no_init -exit scripts/spare_check.tcl

# The spare check must pass the layout and reject each faulty copy of it,
# each on its own line of the check (fault:line)
SPARE_FAULTS = island:grid input_logic:inputs input_floating:inputs kind_short:mix clock:clocks \
    reset:resets output:outputs none:spares
test-spare-check: $(FLOW_DIR)/$(SPARE_CHECK_STAGE).odb
	mkdir -p $(FLOW_DIR)/faults
	$(SPARE_ENV) CHECK_DEF=$(SPARE_DEF) $(OPENROAD) -no_init -exit scripts/spare_check.tcl \
	    > $(FLOW_DIR)/faults/spare_good.check 2>&1 || { sed -n '/^spare check/,$$p' $(FLOW_DIR)/faults/spare_good.check; exit 1; }
	tail -1 $(FLOW_DIR)/faults/spare_good.check
	for pair in $(SPARE_FAULTS); do \
	    fault=$${pair%%:*}; line=$${pair#*:}; \
	    $(SPARE_ENV) CHECK_DEF=$(SPARE_DEF) FAULT=$$fault FAULTY_DEF=$(FLOW_DIR)/faults/spare_$$fault.def \
	        $(OPENROAD) -no_init -exit tests/cases/spare_faults.tcl > $(FLOW_DIR)/faults/spare_$$fault.log 2>&1 \
	        || { tail -5 $(FLOW_DIR)/faults/spare_$$fault.log; exit 1; }; \
	    if $(SPARE_ENV) CHECK_DEF=$(FLOW_DIR)/faults/spare_$$fault.def $(OPENROAD) -no_init -exit scripts/spare_check.tcl \
	        > $(FLOW_DIR)/faults/spare_$$fault.check 2>&1; then echo "spare check passed a $$fault fault"; exit 1; fi; \
	    grep '^FAIL' $(FLOW_DIR)/faults/spare_$$fault.check | sed "s/^/$$fault: /"; \
	    grep -q "^FAIL $$line:" $(FLOW_DIR)/faults/spare_$$fault.check || { echo "no FAIL $$line on the $$fault fault"; exit 1; }; \
	    rm -f $(FLOW_DIR)/faults/spare_$$fault.def; \
	done

# Sign-off's power feed points, copied from the grid the flow built; check-power-sources fails when they differ
power-sources: $(FLOW_DIR)/1_3_pdn.odb
	{ head -4 signoff/power_sources.toml; cat $(FLOW_DIR)/reports/power_sources.txt; } > build/power_sources.toml
	mv build/power_sources.toml signoff/power_sources.toml

check-power-sources: $(FLOW_DIR)/1_3_pdn.odb
	{ head -4 signoff/power_sources.toml; cat $(FLOW_DIR)/reports/power_sources.txt; } | diff - signoff/power_sources.toml

# Spacing of the spare islands, generated from the slow corner's Liberty; an unreadable Liberty must fail
check-spare-plan:
	mkdir -p build/cells
	python3 scripts/spare_plan.py --output build/cells/spare_plan.tcl > /dev/null
	diff flow/settings/spare_plan.tcl build/cells/spare_plan.tcl
	echo 'library (empty) { }' > build/cells/empty.lib
	! python3 scripts/spare_plan.py --liberty build/cells/empty.lib --output build/cells/unread.tcl 2> /dev/null

# Insertion delay, skew, buffer count and power of the clk tree at ss; any
# stage with CLOCK_STAGE, on extracted wires for the routed block
CLOCK_STAGE ?= sinopia_dbc
CLOCK_POWER ?=
# The routed tree is held to the figures at which its missed targets were
# listed in release 2.0 (insertion 4.22 ns, skew 0.40 ns over the flip-flops
# and 0.443 ns with the SRAM clock pins, 1,796 cells); the grade passes its own
CLOCK_BOUNDS ?= --mean 4.22 --skew-flops 0.40 --skew 0.443 --cells 1796
clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb scripts/clock_report.tcl scripts/clock_bounds.py
	$(FLOW_ENV) CLOCK_DEF=$(FLOW_DIR)/$(CLOCK_STAGE).def CLOCK_REPORT=$(FLOW_DIR)/reports/clock_$(CLOCK_STAGE).txt \
	    CLOCK_TRUNK=1 CLOCK_SINKS=$(FLOW_DIR)/reports/clock_$(CLOCK_STAGE)_sinks.txt CLOCK_SPEF=$(if $(filter sinopia_dbc,$(CLOCK_STAGE)),$(FLOW_DIR)/sinopia_dbc_ss.spef) CLOCK_POWER=$(CLOCK_POWER) \
	    $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_$(CLOCK_STAGE).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/clock_$(CLOCK_STAGE).log; exit 1; }
	cat $(FLOW_DIR)/reports/clock_$(CLOCK_STAGE).txt
	python3 scripts/clock_bounds.py $(FLOW_DIR)/reports/clock_$(CLOCK_STAGE).txt $(CLOCK_BOUNDS)

# The bounds must fail on the report with release 2.2's tree figures put in
test-clock-bounds: clock-report
	mkdir -p $(FLOW_DIR)/faults
	sed -e 's/^insertion_mean_ns .*/insertion_mean_ns 4.567/' -e 's/^skew_ns .*/skew_ns 0.467/' \
	    -e 's/skew [0-9.]* ns$$/skew 0.434 ns/' -e 's/^buffers [0-9]*/buffers 1851/' \
	    $(FLOW_DIR)/reports/clock_$(CLOCK_STAGE).txt > $(FLOW_DIR)/faults/clock_release_2_2.txt
	if python3 scripts/clock_bounds.py $(FLOW_DIR)/faults/clock_release_2_2.txt $(CLOCK_BOUNDS) \
	    > $(FLOW_DIR)/faults/clock_bounds.log; then echo "clock bounds passed release 2.2's tree"; exit 1; fi
	cat $(FLOW_DIR)/faults/clock_bounds.log
	grep -q '^FAIL mean 4.567' $(FLOW_DIR)/faults/clock_bounds.log

# Hold at ff at every SRAM's inputs and on the paths from its outputs
sram-hold: $(FLOW_DIR)/sinopia_dbc.odb scripts/sram_hold.tcl
	$(FLOW_ENV) SRAM_HOLD_DEF=$(FLOW_DIR)/sinopia_dbc.def SRAM_HOLD_SPEF=$(FLOW_DIR)/sinopia_dbc_ff.spef \
	    SRAM_HOLD_REPORT=$(FLOW_DIR)/reports/sram_hold.txt \
	    $(OPENROAD) -no_init -exit scripts/sram_hold.tcl > $(FLOW_DIR)/logs/sram_hold.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/sram_hold.log; exit 1; }
	grep -E '\((MET|VIOLATED)\)' $(FLOW_DIR)/reports/sram_hold.txt
	! grep -q VIOLATED $(FLOW_DIR)/reports/sram_hold.txt
