# Hand-off views of the routed block in FLOW_DIR, for chip integration

VIEWS_DIR ?= build/views
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift capture
STA ?= sta

$(if $(PNR),,$(error include mk/flow.mk ahead of mk/views.mk))

VIEWS_ROUTED := $(FLOW_DIR)/sinopia_dbc.odb
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sinopia_dbc__$(corner).lib)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sinopia_dbc__$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sinopia_dbc.$(mode).sdc)
VIEWS_FILES := $(VIEWS_DIR)/sinopia_dbc.gds $(VIEWS_DIR)/sinopia_dbc.lef $(VIEWS_DIR)/sinopia_dbc.v \
    $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_SCRIPTS := flow/views.tcl flow/common.tcl flow/settings/common.tcl flow/settings/views.tcl

# The timing views' SDC: func mode without the input driving cell
VIEWS_MODEL_SDC := $(VIEWS_DIR)/model/sinopia_dbc.func.sdc

VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_MODEL_SDC)
VIEWS_REFERENCE_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(sort $(wildcard $(FLOW_SRAM_VIEWS)/*.lib))

.PHONY: views check-views compare-views test-views test-views-hash

# A view is rebuilt when the content of its inputs changes, not their dates, and
# comment lines of scripts do not count: name, inputs to build first, files hashed
define views_inputs
$(VIEWS_DIR)/sums/$(1).sum: $(2) FORCE
	@mkdir -p $(VIEWS_DIR)/sums
	@python3 scripts/content_hash.py $(or $(3),$(2)) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call views_inputs,gds,$(FLOW_DIR)/sinopia_dbc.gds))
$(eval $(call views_inputs,netlist,$(VIEWS_ROUTED),$(FLOW_DIR)/sinopia_dbc.v))
$(eval $(call views_inputs,abstract,$(VIEWS_ROUTED) $(VIEWS_SCRIPTS)))
# A speed grade's SDC sources the block's, so both count
VIEWS_SDC_SOURCES := $(sort $(FLOW_SDC) constraints/sinopia_dbc.sdc)
$(eval $(call views_inputs,model_sdc,$(VIEWS_SDC_SOURCES)))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_inputs,model_$(corner),\
    $(VIEWS_ROUTED) $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPTS) constraints/sram_derate.tcl)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_inputs,sdc_$(mode),\
    $(VIEWS_ROUTED) $(VIEWS_SDC_SOURCES) $(VIEWS_SCRIPTS) constraints/sram_derate.tcl)))

views: $(VIEWS_FILES) $(VIEWS_DIR)/sinopia_dbc_audit.txt $(VIEWS_DIR)/sinopia_dbc_arcs.txt $(VIEWS_DIR)/sinopia_dbc_spares.txt \
    check-views compare-views

# One router session of flow/views.tcl: log name, then the view's variables
define views_session
@mkdir -p $(VIEWS_DIR)/logs
@echo "views $(1)"
@$(VIEWS_ENV) $(2) $(PNR) flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
    || { tail -20 $(VIEWS_DIR)/logs/$(1).log; rm -f $@; exit 1; }
endef

# Layout and netlist
$(VIEWS_DIR)/sinopia_dbc.gds: $(VIEWS_DIR)/sums/gds.sum
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/sinopia_dbc.gds $@

$(VIEWS_DIR)/sinopia_dbc.v: $(VIEWS_DIR)/sums/netlist.sum
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/sinopia_dbc.v $@

$(VIEWS_DIR)/sinopia_dbc.lef: $(VIEWS_DIR)/sums/abstract.sum
	$(call views_session,abstract,VIEW=abstract)

# Cell-list audit of the hand-off netlist and of the routed DEF, fill and taps included
$(VIEWS_DIR)/sinopia_dbc_audit.txt: $(VIEWS_DIR)/sinopia_dbc.v $(VIEWS_ROUTED) scripts/audit_cells.py $(FLOW_CELL_LIST)
	python3 scripts/audit_cells.py --list $(FLOW_CELL_LIST) $(VIEWS_DIR)/sinopia_dbc.v $(FLOW_DIR)/sinopia_dbc.def > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The spare islands with their positions and cells
$(VIEWS_DIR)/sinopia_dbc_spares.txt: $(VIEWS_ROUTED) scripts/spare_list.py
	python3 scripts/spare_list.py $(FLOW_DIR)/sinopia_dbc.def > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Timing views, one session a corner, each with its SPEF
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/sums/model_sdc.sum
	@mkdir -p $(dir $@)
	sed -e '/^source constraints\/sinopia_dbc.sdc$$/{r constraints/sinopia_dbc.sdc' -e 'd}' $(FLOW_SDC) > $@.full
	@test "$$(grep -c '^set_driving_cell' $@.full)" = 1 || { echo "$(FLOW_SDC) must hold exactly one set_driving_cell line"; exit 1; }
	grep -v '^set_driving_cell' $@.full > $@
	rm $@.full

$(VIEWS_DIR)/sinopia_dbc__%.lib $(VIEWS_DIR)/sinopia_dbc__%.spef: $(VIEWS_DIR)/sums/model_%.sum
	$(call views_session,model_$*,VIEW=model VIEW_CORNER=$*)

# Port arcs of the timing views, for the integration notes
$(VIEWS_DIR)/sinopia_dbc_arcs.txt: $(VIEWS_LIBERTY) scripts/view_arcs.py
	python3 scripts/view_arcs.py $(VIEWS_LIBERTY) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Constraints by mode, with each port budget's reference register written out
$(VIEWS_DIR)/sinopia_dbc.%.sdc: $(VIEWS_DIR)/sums/sdc_%.sum
	$(call views_session,sdc_$*,VIEW=constraints VIEW_MODE=$*)

# Every port in each timing view and in the abstract: views, log
define check_liberty
( VIEWS_NETLIST=$(VIEWS_DIR)/sinopia_dbc.v VIEWS_LIBERTY="$(1)" REFERENCE_LIBERTY="$(VIEWS_REFERENCE_LIBERTY)" \
    $(STA) -no_init -no_splash -exit scripts/check_views.tcl > $(2) 2>&1; \
    status=$$?; grep -E '^(FAIL|Error|timing views)' $(2); exit $$status )
endef

define check_abstract
( $(FLOW_ENV) VIEWS_NETLIST=$(VIEWS_DIR)/sinopia_dbc.v VIEWS_LEF=$(1) \
    $(OPENROAD) -no_init -exit scripts/check_abstract.tcl > $(2) 2>&1; \
    status=$$?; grep -E '^(FAIL|\[ERROR|Error|abstract)' $(2); exit $$status )
endef

# Gate area on every input and diffusion area on every output of the abstract: abstract, log
define check_abstract_antenna
( $(FLOW_ENV) VIEWS_LEF=$(1) $(OPENROAD) -python -no_init -exit scripts/check_abstract_antenna.py > $(2) 2>&1; \
    status=$$?; grep -E '^(FAIL|Error|Traceback|abstract antenna)' $(2); exit $$status )
endef

# Each mode's SDC read alone against the netlist, with the slow library its driving cell names
define check_mode_sdc
( VIEWS_NETLIST=$(VIEWS_DIR)/sinopia_dbc.v VIEW_SDC=$(1) \
    REFERENCE_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(sort $(wildcard $(FLOW_SRAM_VIEWS)/*.lib))" \
    $(STA) -no_init -no_splash -exit scripts/check_mode_sdc.tcl > $(2) 2>&1; \
    status=$$?; grep -E '^(FAIL|Error)|read alone' $(2); exit $$status )
endef

check-views: $(VIEWS_FILES)
	$(call check_liberty,$(VIEWS_LIBERTY),$(VIEWS_DIR)/logs/check_liberty.log)
	$(call check_abstract,$(VIEWS_DIR)/sinopia_dbc.lef,$(VIEWS_DIR)/logs/check_abstract.log)
	$(call check_abstract_antenna,$(VIEWS_DIR)/sinopia_dbc.lef,$(VIEWS_DIR)/logs/check_abstract_antenna.log)
	$(foreach mode,$(VIEWS_MODES),$(call check_mode_sdc,$(VIEWS_DIR)/sinopia_dbc.$(mode).sdc,$(VIEWS_DIR)/logs/check_sdc_$(mode).log) && ) true

# Port slack of each timing view against flat timing of the netlist: corner, view, log
VIEWS_COMPARE_DIR := $(VIEWS_DIR)/compare
VIEWS_FLAT := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARE_DIR)/flat_$(corner).tcl)

$(VIEWS_COMPARE_DIR)/flat_%.tcl: $(VIEWS_DIR)/sinopia_dbc.v $(VIEWS_DIR)/sinopia_dbc__%.spef $(VIEWS_MODEL_SDC) \
    scripts/compare_views.tcl
	@mkdir -p $(VIEWS_COMPARE_DIR)
	@echo "flat timing $*"
	@COMPARE_SIDE=flat COMPARE_DIR=$(VIEWS_COMPARE_DIR) VIEW_CORNER=$* VIEWS_NETLIST=$(VIEWS_DIR)/sinopia_dbc.v \
	    REFERENCE_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib $(sort $(wildcard $(FLOW_SRAM_VIEWS)/*.lib))" \
	    VIEW_SPEF=$(VIEWS_DIR)/sinopia_dbc__$*.spef VIEW_SDC=$(VIEWS_MODEL_SDC) \
	    $(STA) -no_init -no_splash -exit scripts/compare_views.tcl > $(VIEWS_COMPARE_DIR)/flat_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_COMPARE_DIR)/flat_$*.log; rm -f $@; exit 1; }

define compare_view
( COMPARE_SIDE=model COMPARE_DIR=$(VIEWS_COMPARE_DIR) VIEW_CORNER=$(1) VIEW_LIBERTY=$(2) VIEW_SDC=$(VIEWS_MODEL_SDC) \
    $(STA) -no_init -no_splash -exit scripts/compare_views.tcl > $(3) 2>&1; \
    status=$$?; grep -E '^(FAIL|Error|$(1):)' $(3); exit $$status )
endef

compare-views: $(VIEWS_FLAT) $(VIEWS_LIBERTY)
	$(foreach corner,$(VIEWS_CORNERS),$(call compare_view,$(corner),$(VIEWS_DIR)/sinopia_dbc__$(corner).lib,$(VIEWS_COMPARE_DIR)/model_$(corner).log) && ) true

# The checks must reject a view that lacks one port, an abstract without its
# antenna areas and constraints that name a port the netlist lacks, and the
# comparison a model whose clock-to-output arcs are 10% fast
test-views: $(VIEWS_FILES) $(VIEWS_FLAT)
	mkdir -p $(VIEWS_DIR)/faults
	python3 tests/cases/view_faults.py liberty $(VIEWS_DIR)/sinopia_dbc__ff_n40C_1v95.lib $(VIEWS_DIR)/faults/no_reg_ack.lib reg_ack
	if $(call check_liberty,$(VIEWS_DIR)/faults/no_reg_ack.lib,$(VIEWS_DIR)/faults/liberty.log); then \
	    echo "view check passed a Liberty view without reg_ack"; exit 1; fi
	grep -q '^FAIL .*: no pin reg_ack$$' $(VIEWS_DIR)/faults/liberty.log
	python3 tests/cases/view_faults.py lef $(VIEWS_DIR)/sinopia_dbc.lef $(VIEWS_DIR)/faults/no_vin_l_y3.lef 'vin_l_y[3]'
	if $(call check_abstract,$(VIEWS_DIR)/faults/no_vin_l_y3.lef,$(VIEWS_DIR)/faults/abstract.log); then \
	    echo "abstract check passed an abstract without vin_l_y[3]"; exit 1; fi
	grep -q '^FAIL .*: no pin vin_l_y\[3\]$$' $(VIEWS_DIR)/faults/abstract.log
	python3 tests/views/strip_antenna.py $(VIEWS_DIR)/sinopia_dbc.lef $(VIEWS_DIR)/faults/no_antenna.lef
	if $(call check_abstract_antenna,$(VIEWS_DIR)/faults/no_antenna.lef,$(VIEWS_DIR)/faults/antenna.log); then \
	    echo "antenna check passed an abstract without antenna areas"; exit 1; fi
	grep -q '^FAIL .*: vin_l_y\[3\] has no antenna gate area$$' $(VIEWS_DIR)/faults/antenna.log
	grep -q '^FAIL .*: reg_ack has no antenna diffusion area$$' $(VIEWS_DIR)/faults/antenna.log
	test "$$(grep -c '^FAIL .* has no antenna \(gate\|diffusion\) area$$' $(VIEWS_DIR)/faults/antenna.log)" = \
	    "$$(grep -c '^    USE SIGNAL ;$$' $(VIEWS_DIR)/sinopia_dbc.lef)"
	python3 tests/cases/view_faults.py sdc $(VIEWS_DIR)/sinopia_dbc.func.sdc $(VIEWS_DIR)/faults/renamed_port.sdc 'vout_l_y[2]'
	if $(call check_mode_sdc,$(VIEWS_DIR)/faults/renamed_port.sdc,$(VIEWS_DIR)/faults/sdc.log); then \
	    echo "SDC check passed constraints on a port the netlist lacks"; exit 1; fi
	grep -q '^FAIL .*: [0-9]* objects not found$$' $(VIEWS_DIR)/faults/sdc.log
	python3 tests/cases/view_faults.py faster $(VIEWS_DIR)/sinopia_dbc__ff_n40C_1v95.lib $(VIEWS_DIR)/faults/faster.lib
	if $(call compare_view,ff_n40C_1v95,$(VIEWS_DIR)/faults/faster.lib,$(VIEWS_DIR)/faults/compare.log); then \
	    echo "comparison passed a model with fast outputs"; exit 1; fi
	grep -q '^FAIL .*: vout setup slack .* better than flat$$' $(VIEWS_DIR)/faults/compare.log

# The abstract keeps the size and every pin shape of release 1.1; a copy
# with one pin moved must fail
ABSTRACT_PINS := tests/abstract/release_1_1.pins
.PHONY: check-abstract-pins
check-abstract-pins: $(VIEWS_DIR)/sinopia_dbc.lef $(ABSTRACT_PINS)
	python3 scripts/compare_lef.py --pins $(ABSTRACT_PINS) $(VIEWS_DIR)/sinopia_dbc.lef
	mkdir -p $(VIEWS_DIR)/faults
	sed '0,/RECT  0 /s/RECT  0 /RECT  0.46 /' $(VIEWS_DIR)/sinopia_dbc.lef > $(VIEWS_DIR)/faults/moved_pin.lef
	! cmp -s $(VIEWS_DIR)/sinopia_dbc.lef $(VIEWS_DIR)/faults/moved_pin.lef
	! python3 scripts/compare_lef.py --pins $(ABSTRACT_PINS) $(VIEWS_DIR)/faults/moved_pin.lef

# The views' input hash must ignore a comment line added to a script and see a
# changed command
test-views-hash:
	mkdir -p $(VIEWS_DIR)/faults/hash
	cp flow/views.tcl $(VIEWS_DIR)/faults/hash/views.tcl
	python3 scripts/content_hash.py $(VIEWS_DIR)/faults/hash/views.tcl > $(VIEWS_DIR)/faults/hash/before.sum
	sed '1a\    # a new note' $(VIEWS_DIR)/faults/hash/views.tcl > $(VIEWS_DIR)/faults/hash/commented.tcl
	mv $(VIEWS_DIR)/faults/hash/commented.tcl $(VIEWS_DIR)/faults/hash/views.tcl
	python3 scripts/content_hash.py $(VIEWS_DIR)/faults/hash/views.tcl > $(VIEWS_DIR)/faults/hash/commented.sum
	cmp $(VIEWS_DIR)/faults/hash/before.sum $(VIEWS_DIR)/faults/hash/commented.sum
	sed 's/-bloat_occupied_layers/-bloat_factor 1/' $(VIEWS_DIR)/faults/hash/views.tcl > $(VIEWS_DIR)/faults/hash/changed.tcl
	! cmp -s $(VIEWS_DIR)/faults/hash/views.tcl $(VIEWS_DIR)/faults/hash/changed.tcl
	mv $(VIEWS_DIR)/faults/hash/changed.tcl $(VIEWS_DIR)/faults/hash/views.tcl
	python3 scripts/content_hash.py $(VIEWS_DIR)/faults/hash/views.tcl > $(VIEWS_DIR)/faults/hash/changed.sum
	if cmp -s $(VIEWS_DIR)/faults/hash/before.sum $(VIEWS_DIR)/faults/hash/changed.sum; then \
	    echo "FAIL: the views' input hash missed a changed command"; exit 1; fi
	@echo "views' input hash: comment ignored, changed command seen"
