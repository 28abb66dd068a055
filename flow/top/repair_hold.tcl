# Hold repair at the fast corner
source flow/top/common.tcl
load_stage -tree

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
set count [repair_hold]
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format end > $::flow_dir/reports/3_3_hold_paths.txt
stage_report {*}[timing_lines] "hold_cells $count"
save_stage
