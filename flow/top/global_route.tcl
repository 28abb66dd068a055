# Global route, repair on its wires, and antenna repair
source flow/top/common.tcl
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
set before [timing_lines]

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
buffer_bare_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# Only true misses now: with a margin the repair strings long chains of
# buffers for a few picoseconds on the routed estimate
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN_ROUTED)
repair_hold -global_routing
detailed_placement
global_route -end_incremental

# The block's abstract gives each pin's gate and diffusion area, so the nets
# that cross its edge are repaired here with the top's own.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/4_1_grt_paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $::flow_dir/reports/4_1_grt_paths.txt
stage_report {*}[lmap line $before { string cat "before_repair_" $line }] {*}[timing_lines]
save_stage
