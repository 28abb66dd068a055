# Repair of slew, load and fanout, then legal placement
source flow/top/common.tcl
load_stage

set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
buffer_bare_ports

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/2_4_place_paths.txt
stage_report {*}[timing_lines]
save_stage
