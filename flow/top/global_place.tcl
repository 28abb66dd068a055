# Global placement
source flow/top/common.tcl
load_stage

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
global_placement -timing_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 \
    -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/2_1_gpl_paths.txt
stage_report {*}[timing_lines]
save_stage
