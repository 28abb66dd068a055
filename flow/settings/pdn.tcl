# Taps and power grid

set ::env(TAPCELL_DISTANCE) 14

set ::env(PDN_RAIL_WIDTH) 0.48
set ::env(PDN_MET4_WIDTH) 1.6
set ::env(PDN_MET4_PITCH) 90.0
set ::env(PDN_MET4_OFFSET) 20.0
set ::env(PDN_MET5_WIDTH) 3.2
set ::env(PDN_MET5_PITCH) 180.0
set ::env(PDN_MET5_OFFSET) 40.0
set ::env(PDN_MACRO_MET5_WIDTH) 3.2
set ::env(PDN_MACRO_MET5_PITCH) 60.0
