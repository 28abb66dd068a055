# Floorplan and pins

# Cells, taps and macros over the core, in percent
set ::env(CORE_UTILIZATION) 45

# Die width over die height
set ::env(DIE_ASPECT) 2.0

# Core of release 1.1, held so that the die, the SRAM places and the pins
# stay those of 1.1 while the cell area changes
set ::env(CORE_SIZE) {3480.82 1661.92}

# Share of cell area that repair and the scan enable tree add before the placed check
set ::env(CELL_GROWTH) 0.25

# Die margin outside the core {bottom top left right}, in um. North and south
# are routing channels for the SRAM pin edges that face the die edge.
set ::env(CORE_MARGIN) {46 46 12 12}

# Least clear channel at an SRAM pin edge
set ::env(MACRO_PLACE_CHANNEL) 40

# Row pieces narrower than this get no tap, so they are removed
set ::env(ROW_MIN_WIDTH) 14

# Clear gap between neighbours in the north row
set ::env(MACRO_NORTH_GAP) 60

set ::env(IO_PLACER_H) met3
set ::env(IO_PLACER_V) met2

# Gap between a tie cell and its load, in um
set ::env(TIE_SEPARATION) 1
