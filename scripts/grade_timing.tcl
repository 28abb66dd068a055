# Timing of a globally routed database in one mode (SIGNOFF_MODE): setup at ss and hold at
# ff on the global route's wires, the paths under the spare-fix guard in full for
# scripts/grade_classes.py, and utilization, overflow and power at tt-like activity
source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set mode $::env(SIGNOFF_MODE)
set out $::env(TIMING_OUT)
set guard_ns 1.1

read_libraries
read_db $::env(TIMING_DB)

# Routing again as the stage did, for the wires' parasitics; the database keeps no guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $out.congestion.rpt -verbose

# The mode's own constraints, test pins held as sign-off holds them
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rates
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Figures
set figures [open $out.figures w]
puts $figures "mode $mode"
puts $figures [format "setup_ss_ns %.3f" [worst_slack -max -corner ss]]
puts $figures [format "tns_ss_ns %.3f" [total_negative_slack -max -corner ss]]
puts $figures [format "hold_ff_ns %.3f" [worst_slack -min -corner ff]]
puts $figures [format "hold_ss_ns %.3f" [worst_slack -min -corner ss]]
foreach {name bound} [list failing 0.0 under_guard $guard_ns] {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$bound - 1e-6}]]
    puts $figures "endpoints_$name [llength $ends]"
}
close $figures

# Every endpoint under the guard, its worst path with each pin
report_checks -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$guard_ns - 1e-6}] -fields {input_pins fanout cap slew} -digits 3 > $out.paths
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -digits 3 > $out.hold
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $out.groups

# The worst path of each named class, whether or not it is under the guard
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set named [list \
    crossing_clk_reg [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
    crossing_reg_clk [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
    sram_read [list -through $macro_outputs] \
    sram_write [list -to $macro_inputs] \
    reset_rst_n [list -from [get_ports rst_n]] \
    reset_reg_rst_n [list -from [get_ports reg_rst_n]] \
    port_vin [list -from [get_ports vin_*]] \
    port_vout [list -to [get_ports vout_*]] \
    port_register_in [list -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]] \
    port_register_out [list -to [get_ports {reg_ack reg_rdata*}]] \
    resampler_luma [list -to [get_pins -hierarchical u_resampler_*.u_luma.*/D]] \
    resampler_chroma [list -to [get_pins -hierarchical u_resampler_*.u_chroma.*/D]] \
    matcher_sums [list -to [get_pins -hierarchical u_estimator.u_matcher.sums_*/D]]]
foreach {name options} $named {
    set file $out.class_$name.paths
    if {[catch {report_checks -path_delay max -corner ss {*}$options \
            -fields {input_pins fanout cap slew} -digits 3 > $file} message]} {
        error "class $name: $message"
    }
}

puts "timing of $mode written to $out.*"
