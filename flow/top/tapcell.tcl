# Tap cells
source flow/top/common.tcl
load_stage

tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME)

stage_report
save_stage
