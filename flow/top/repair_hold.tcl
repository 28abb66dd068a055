# Hold repair at the fast corner
source flow/top/common.tcl
load_stage -tree

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
# Hold cells of the least area for their delay: the larger buffers are
# barred while hold is repaired, since every input port of the top needs some
set barred [get_lib_cells $::env(HOLD_BARRED_BUFFERS)]
set_dont_use $barred
set count [repair_hold]
unset_dont_use $barred
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format end > $::flow_dir/reports/3_3_hold_paths.txt
stage_report {*}[timing_lines] "hold_cells $count"
save_stage
