# Global and detailed routing

# Capacity held back per layer for the detailed router's pin access and vias.
# Set here, ahead of global routing only, because the placer reads them too.
set ::env(ROUTING_LAYER_ADJUSTMENTS) {met1 0.45 met2 0.35 met3 0.20 met4 0.15}

set ::env(GRT_CONGESTION_ITERATIONS) 100

set ::env(DIODE_CELL) sky130_fd_sc_hd__diode_2
set ::env(ANTENNA_RATIO_MARGIN) 30


set ::env(DETAILED_ROUTE_END_ITERATION) 64
set ::env(ROUTE_SEED) 1
