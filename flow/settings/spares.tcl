# Spare cells for metal-only fixes

set ::env(SPARE_PREFIX) spare_

# One island: kind without the library prefix, then how many
set ::env(SPARE_MIX) {
    inv_2 2
    nand2_2 2
    nor2_2 1
    a21oi_2 1
    o21ai_2 1
    xor2_2 1
    mux2_2 1
    buf_4 1
    dfxtp_1 1
    dfrtp_1 1
    dlclkp_1 1
}
set ::env(SPARE_TIE) sky130_fd_sc_hd__conb_1

# Flip-flop pins that a spare ties high so that it never resets
set ::env(SPARE_HIGH_PINS) {RESET_B SET_B}
