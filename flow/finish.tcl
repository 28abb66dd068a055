# Files for sign-off, and timing on extracted wires
source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
load_stage -tree

global_connect
check_placement

# Saved ahead of extraction, which reads the DEF
save_stage

# Timing at each corner on its own extraction rules
foreach corner $::env(CORNERS) {
    extract_layout [file rootname $::env(STAGE_OUT)].def $::env(RCX_RULES_$corner) \
        $::flow_dir/$::env(DESIGN_NAME)_$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::flow_dir/$::env(DESIGN_NAME)_$corner.spef
}
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 3 > $::flow_dir/reports/6_final_paths.txt
report_checks -path_delay min -corner ff -digits 3 >> $::flow_dir/reports/6_final_paths.txt
report_clock_skew >> $::flow_dir/reports/6_final_paths.txt
stage_report {*}[timing_lines]
