# Kit, libraries and corners shared by every stage

set ::env(DESIGN_NAME) sinopia_dbc

# The cell library's LEFs as the platform packs them, which is how sign-off
# reads them. The kit's own cell LEF gives the router other antenna gate
# areas, and three nets then passed its antenna check and failed sign-off's.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set ::env(TECH_LEF) $platform/lef/sky130_fd_sc_hd.tlef
set ::env(SC_LEF) $platform/lef/sky130_fd_sc_hd_merged.lef

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set ::env(SC_GDS) $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set ::env(MACRO_GDS_DIR) $kit/sky130_sram_macros/gds

# Timing corners, slow first
set ::env(CORNERS) {ss ff}
set ::env(LIB_ss) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set ::env(LIB_ff) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The SRAMs have a typical view only, so both corners read the same run-time copy.
set ::env(MACRO_NAMES) {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

# Extraction rules for the slow and fast corners
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set ::env(RCX_RULES_ss) $rules/rules.openrcx.sky130A.max.calibre
set ::env(RCX_RULES_ff) $rules/rules.openrcx.sky130A.min.calibre

# Resistance of each via cut, which the flow's technology LEF leaves out: the
# kit's nominal LEF, whose values sign-off sets at every corner
set ::env(CUT_RESISTANCE_LEF) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Wire capacitance for the estimates before extraction, per corner, in pF
# per um. These are the averages over the signal nets of this design's
# extracted layout (the max rules at ss, the min rules at ff), measured on
# the router's own extraction; the LEF's own values come to less than half.
# Resistance in kohm per um, vias included.
set ::env(WIRE_RC_ss) {0.00156 0.000184}
set ::env(WIRE_RC_ff) {0.00107 0.000148}

# Hard keep-out round each SRAM, for rows and the grid
set ::env(MACRO_PLACE_HALO) 10

set ::env(PLACE_SITE) unithd
set ::env(TAP_CELL_NAME) sky130_fd_sc_hd__tapvpwrvgnd_1
set ::env(DECAP_CELLS) {sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set ::env(FILL_CELLS) {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set ::env(TIE_CELL) sky130_fd_sc_hd__conb_1
set ::env(SCAN_BUFFER) sky130_fd_sc_hd__buf_4
set ::env(PORT_BUFFER) sky130_fd_sc_hd__buf_4
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
