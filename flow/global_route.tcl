# Global route, timing repair on its wires, and antenna repair
source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/clock_balance.tcl
load_stage -tree

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::flow_dir/reports/4_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/4_1_grt_paths.txt
set before [timing_lines]

# Repair on the routed estimates; cells that move are routed again. The clk
# trees are balanced on the routed layout's extraction (timing ECO stage),
# since the global route's estimate parts from it by up to 0.14 ns between
# a tap's tree and a gate's, more than a fine pad.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
buffer_bare_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental

# The SRAM pins carry antenna gate areas in the run-time LEF copies, so nets
# into the macros are repaired here too.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end >> $::flow_dir/reports/4_1_grt_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::flow_dir/reports/4_1_grt_paths.txt
report_checks -path_delay min -corner ff -digits 3 >> $::flow_dir/reports/4_1_grt_paths.txt
stage_report {*}[lmap line $before { string cat "before_repair_" $line }] {*}[timing_lines]
save_stage
