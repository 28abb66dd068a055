# Layout stages of the trial top, with the block hardened from its views.
# Stages rerun, as the block's do, when the content of their inputs changes.

TOP_FLOW_DIR ?= build/top/flow
TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
TOP_SDC ?= constraints/sinopia_trial_top.sdc
TOP_BLOCK_FILES = $(TOP_BLOCK_VIEWS)/sinopia_dbc.lef $(TOP_BLOCK_VIEWS)/sinopia_dbc__ss_100C_1v60.lib \
    $(TOP_BLOCK_VIEWS)/sinopia_dbc__ff_n40C_1v95.lib

TOP_ENV = FLOW_DIR=$(TOP_FLOW_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
    DONT_USE_FILE=$(FLOW_CELL_LIST) SRAM_VIEWS=$(FLOW_SRAM_VIEWS) BLOCK_VIEWS=$(TOP_BLOCK_VIEWS)
TOP_SHARED = flow/common.tcl flow/settings/common.tcl flow/top/common.tcl flow/top/settings.tcl \
    $(TOP_SDC) $(FLOW_CELL_LIST) $(TOP_BLOCK_FILES)

.PHONY: top-flow top-floorplan top-place top-cts top-route top-finish top-gds top-picture

define top_stage
$(TOP_FLOW_DIR)/$(1).odb: $(TOP_FLOW_DIR)/$(1).sum
	@mkdir -p $(TOP_FLOW_DIR)/logs
	@echo "top stage $(1)"
	@$(TOP_ENV) STAGE_IN=$(3) STAGE_OUT=$$@ \
	    /usr/bin/time -f '$(1) %e s %M kB' -o $(TOP_FLOW_DIR)/logs/$(1).time \
	    $(PNR) flow/top/$(2).tcl > $(TOP_FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -25 $(TOP_FLOW_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@cat $(TOP_FLOW_DIR)/logs/$(1).time

$(TOP_FLOW_DIR)/$(1).sum: $(3) flow/top/$(2).tcl $(4) $(TOP_SHARED) FORCE
	@mkdir -p $(TOP_FLOW_DIR)
	@sha256sum $(3) flow/top/$(2).tcl $(4) $(TOP_SHARED) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stage,1_1_floorplan,floorplan,$(TOP_NETLIST),scripts/scan_swap.tcl))
$(eval $(call top_stage,1_2_tapcell,tapcell,$(TOP_FLOW_DIR)/1_1_floorplan.odb,))
$(eval $(call top_stage,1_3_pdn,pdn,$(TOP_FLOW_DIR)/1_2_tapcell.odb,))
$(eval $(call top_stage,1_4_scan,scan_swap,$(TOP_FLOW_DIR)/1_3_pdn.odb,scripts/scan_swap.tcl))
$(eval $(call top_stage,2_1_gpl,global_place,$(TOP_FLOW_DIR)/1_4_scan.odb,))
$(eval $(call top_stage,2_2_stitch,scan_stitch,$(TOP_FLOW_DIR)/2_1_gpl.odb,scripts/scan_stitch.tcl scripts/scan_chains.tcl))
$(eval $(call top_stage,2_4_place,detail_place,$(TOP_FLOW_DIR)/2_2_stitch.odb,))
$(eval $(call top_stage,3_1_cts,cts,$(TOP_FLOW_DIR)/2_4_place.odb,))
$(eval $(call top_stage,3_2_repair,repair_timing,$(TOP_FLOW_DIR)/3_1_cts.odb,))
$(eval $(call top_stage,3_3_hold,repair_hold,$(TOP_FLOW_DIR)/3_2_repair.odb,))
$(eval $(call top_stage,4_1_grt,global_route,$(TOP_FLOW_DIR)/3_3_hold.odb,))
$(eval $(call top_stage,4_2_route,detail_route,$(TOP_FLOW_DIR)/4_1_grt.odb,))
$(eval $(call top_stage,4_3_eco,eco,$(TOP_FLOW_DIR)/4_2_route.odb,))
$(eval $(call top_stage,sinopia_trial_top,finish,$(TOP_FLOW_DIR)/4_3_eco.odb,))

top-floorplan: $(TOP_FLOW_DIR)/1_4_scan.odb
top-place: $(TOP_FLOW_DIR)/2_4_place.odb
top-cts: $(TOP_FLOW_DIR)/3_3_hold.odb
top-route: $(TOP_FLOW_DIR)/4_2_route.odb
top-finish: $(TOP_FLOW_DIR)/sinopia_trial_top.odb
top-flow: top-gds top-picture

# GDS: the routed DEF with the cells' and the block's own layouts
top-gds: $(TOP_FLOW_DIR)/sinopia_trial_top.gds

$(TOP_FLOW_DIR)/sinopia_trial_top.gds: $(TOP_FLOW_DIR)/sinopia_trial_top.odb flow/merge_gds.py $(TOP_BLOCK_VIEWS)/sinopia_dbc.gds
	$(TOP_ENV) MERGE_BLOCK_LEFS=$(TOP_BLOCK_VIEWS)/sinopia_dbc.lef MERGE_BLOCK_GDS=$(TOP_BLOCK_VIEWS)/sinopia_dbc.gds \
	    $(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(TOP_FLOW_DIR)/sinopia_trial_top.def -rd gds_file=$@ \
	    > $(TOP_FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	tail -3 $(TOP_FLOW_DIR)/logs/gds.log

# Picture of the routed top
top-picture: $(TOP_FLOW_DIR)/sinopia_trial_top.png

$(TOP_FLOW_DIR)/sinopia_trial_top.png: $(TOP_FLOW_DIR)/sinopia_trial_top.odb flow/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FLOW_DIR)/sinopia_trial_top.def PICTURE=$(abspath $@) \
	    PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) PICTURE_LEFS="$(TOP_BLOCK_VIEWS)/sinopia_dbc.lef" $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(TOP_FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/logs/picture.log; exit 1; }

# Sign-off's power feed points of the top, copied from the grid the flow built
top-power-sources: $(TOP_FLOW_DIR)/1_3_pdn.odb
	{ head -4 signoff/trial_top_power_sources.toml; cat $(TOP_FLOW_DIR)/reports/power_sources.txt; } > build/trial_top_power_sources.toml
	mv build/trial_top_power_sources.toml signoff/trial_top_power_sources.toml

check-top-power-sources: $(TOP_FLOW_DIR)/1_3_pdn.odb
	{ head -4 signoff/trial_top_power_sources.toml; cat $(TOP_FLOW_DIR)/reports/power_sources.txt; } | diff - signoff/trial_top_power_sources.toml

# Hold cells of the top against 8% of its cell area
top-hold-share: $(TOP_FLOW_DIR)/sinopia_trial_top.odb
	$(TOP_ENV) CHECK_DEF=$(TOP_FLOW_DIR)/sinopia_trial_top.def HOLD_LISTS="$(wildcard $(TOP_FLOW_DIR)/hold_cells_*.txt)" \
	    EXTRA_LEFS=$(TOP_BLOCK_VIEWS)/sinopia_dbc.lef $(OPENROAD) -no_init -exit scripts/hold_share.tcl

# Spread of the top's register clocks against the block's mean register
# arrival at ss, from the flat timing's clock tables, against 0.40 ns; the
# check must reject a table one register over and a missing table
TOP_SPREAD_SESSIONS ?= build/top/flat_timing/sessions

top-clock-spread:
	python3 scripts/clock_spread.py --sessions $(TOP_SPREAD_SESSIONS)

test-top-clock-spread:
	rm -rf build/top/spread_faults && mkdir -p build/top/spread_faults/over build/top/spread_faults/missing
	cp $(TOP_SPREAD_SESSIONS)/flat_*_ss_100C_1v60_clock.tsv build/top/spread_faults/over/
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "clk" { $$5 = "-0.4100" } { print }' $(TOP_SPREAD_SESSIONS)/flat_func_ss_100C_1v60_clock.tsv \
	    > build/top/spread_faults/over/flat_func_ss_100C_1v60_clock.tsv
	if python3 scripts/clock_spread.py --sessions build/top/spread_faults/over > build/top/spread_faults/over.log; then \
	    echo "spread check passed a register 0.41 ns early"; exit 1; fi
	grep '^FAIL func ss_100C_1v60 clk: .*worst -0.410' build/top/spread_faults/over.log
	if python3 scripts/clock_spread.py --sessions build/top/spread_faults/missing > build/top/spread_faults/missing.log; then \
	    echo "spread check passed without tables"; exit 1; fi
	grep -c '^FAIL no clock table' build/top/spread_faults/missing.log
