# Setup repair behind the tree, at the slow and fast corners together
source flow/top/common.tcl
load_stage -tree

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/3_2_repair_paths.txt
stage_report {*}[timing_lines]
save_stage
