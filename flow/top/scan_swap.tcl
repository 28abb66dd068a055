# Scan flop swap of the stages' flops
source flow/top/common.tcl
source scripts/scan_swap.tcl
load_stage

set swapped [swap_scan_flops]
global_connect

stage_report "scan_flops $swapped"
save_stage
