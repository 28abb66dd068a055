# Placement and scan

set ::env(PLACE_DENSITY) 0.50
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) 1
set ::env(PLACE_SEED) 1

# Fanout limit for repair, so that scan_en and the resets get buffer trees
set ::env(MAX_FANOUT) 24

# Share of the slew and load limits kept in hand by repair, in percent.
# Placement estimates fall short of the extracted wires at the slow corner.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 20

# Chains 0 to 7 on clk, chain 8 on reg_clk
set ::env(SCAN_CLOCKS) {clk 8}
set ::env(SCAN_SPARE_CLOCK) reg_clk
set ::env(SCAN_CHAIN_COUNT) 9
set ::env(SCAN_BALANCE_PCT) 5

# Width of one up or down column of a chain, in um
set ::env(SCAN_COLUMN_WIDTH) 40
