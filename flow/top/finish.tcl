# Files for sign-off, and timing on extracted wires
source flow/top/common.tcl
load_stage -tree

global_connect
check_placement
save_stage

foreach corner $::env(CORNERS) {
    extract_layout [file rootname $::env(STAGE_OUT)].def $::env(RCX_RULES_$corner) \
        $::flow_dir/$::env(DESIGN_NAME)_$corner.spef
}
# and the typical corner's, for flat timing of the top there
extract_layout [file rootname $::env(STAGE_OUT)].def $::env(RCX_RULES_tt) $::flow_dir/$::env(DESIGN_NAME)_tt.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::flow_dir/$::env(DESIGN_NAME)_$corner.spef
}
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 3 > $::flow_dir/reports/6_final_paths.txt
report_checks -path_delay min -corner ff -digits 3 >> $::flow_dir/reports/6_final_paths.txt
report_clock_skew >> $::flow_dir/reports/6_final_paths.txt
stage_report {*}[timing_lines]
