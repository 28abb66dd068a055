# Decap and fill, then detailed route
source flow/top/common.tcl
load_stage -tree

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed $::env(ROUTE_SEED) \
    -output_drc $::flow_dir/reports/5_route_drc.rpt \
    -verbose 1

check_antennas -report_file $::flow_dir/reports/5_route_antenna.rpt
set violations [detailed_route_num_drvs]
stage_report "router_violations $violations" "antenna_nets [ant::antenna_violation_count]"
save_stage

if {$violations > 0} {
    error "detailed route ended with $violations violations"
}
