# Cell list, its audit and the run-time SRAM views

SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS_DIR := build/sram_views
SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS_DIR)/$(macro).lef $(SRAM_VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)
AUDIT_NETLISTS ?= build/synth/sinopia_dbc.v

.PHONY: sram-views cell-list check-cell-list audit-cells test-audit

# SRAM views with antenna areas and without the 0.04 ns pin limit
sram-views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl $(SRAM_VIEWS_DIR)

# Yield-approved cell list
cell-list:
	python3 scripts/cell_list.py --output flow/dont_use.txt

check-cell-list:
	mkdir -p build/cells
	python3 scripts/cell_list.py --output build/cells/dont_use.txt
	diff flow/dont_use.txt build/cells/dont_use.txt

audit-cells:
	python3 scripts/audit_cells.py $(AUDIT_NETLISTS)

# The audit must reject a listed cell and an empty netlist
test-audit:
	! python3 scripts/audit_cells.py tests/cases/audit_listed_cell.v
	! python3 scripts/audit_cells.py tests/cases/audit_no_cells.v
	python3 scripts/audit_cells.py tests/cases/audit_clean.v

# SRAM slow-corner derate from the standard cells' ss/tt ratio; an empty Liberty folder must fail
sram-derate:
	python3 scripts/sram_derate.py

check-sram-derate:
	mkdir -p build/cells/empty
	python3 scripts/sram_derate.py --output build/cells/sram_derate.tcl
	diff constraints/sram_derate.tcl build/cells/sram_derate.tcl
	! python3 scripts/sram_derate.py --liberty-dir build/cells/empty --output build/cells/unread.tcl
