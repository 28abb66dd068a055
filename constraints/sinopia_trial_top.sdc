# Trial top constraints for the modes func, shift and capture (SIGNOFF_MODE, default func)

if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
    error "unknown SIGNOFF_MODE '$sdc_mode'"
}

# Clocks
set video_period [expr {$sdc_mode eq "shift" ? 40.0 : 12.2436}]
create_clock -name clk -period $video_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode pins
switch $sdc_mode {
    func {
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_transition 0.5 [current_design]

# On-chip variation
# The block's timing views carry no variation in their tree and clock-to-output
# arcs, so its instance takes the same 5% as the top's own cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.95 [get_cells u_dbc]
set_timing_derate -cell_delay -late 1.05 [get_cells u_dbc]
set_timing_derate -cell_check -late 1.05 [get_cells u_dbc]

# Port budgets against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set video_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

set in_shift [expr {$sdc_mode eq "shift"}]

# Video in, west edge: the SDI receiver
set video_inputs [get_ports vin_*]
set_input_delay {*}$video_clock -max [expr {$in_shift ? 20.0 : 4.9}] $video_inputs
set_input_delay {*}$video_clock -min 0.0 $video_inputs

# Video out, east edge: the output formatter
set video_outputs [get_ports vout_*]
set_output_delay {*}$video_clock -max [expr {$in_shift ? 20.0 : 5.5}] $video_outputs
set_output_delay {*}$video_clock -min 0.0 $video_outputs

# Register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 20.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Scan and test pins, south edge
# Chains 0 to 7 and 9 run on clk, chains 8 and 10 on reg_clk.
set test_inputs [get_ports {scan_en scan_mode}]
set video_chains {0 1 2 3 4 5 6 7 9}
set register_chains {8 10}
set video_chain_inputs [get_ports [lmap chain $video_chains { string cat scan_in\[ $chain \] }]]
set video_chain_outputs [get_ports [lmap chain $video_chains { string cat scan_out\[ $chain \] }]]
set register_chain_inputs [get_ports [lmap chain $register_chains { string cat scan_in\[ $chain \] }]]
set register_chain_outputs [get_ports [lmap chain $register_chains { string cat scan_out\[ $chain \] }]]
if {$in_shift} {
    set_input_delay {*}$video_clock -max 20.0 [concat $test_inputs $video_chain_inputs]
    set_input_delay {*}$video_clock -min 0.0 [concat $test_inputs $video_chain_inputs]
    set_output_delay {*}$video_clock -max 20.0 $video_chain_outputs
    set_output_delay {*}$video_clock -min 0.0 $video_chain_outputs
    set_input_delay {*}$register_clock -max 20.0 $register_chain_inputs
    set_input_delay {*}$register_clock -min 0.0 $register_chain_inputs
    set_output_delay {*}$register_clock -max 20.0 $register_chain_outputs
    set_output_delay {*}$register_clock -min 0.0 $register_chain_outputs
} else {
    set_input_delay {*}$video_clock 0.0 [concat $test_inputs $video_chain_inputs]
    set_output_delay {*}$video_clock 0.0 $video_chain_outputs
    set_input_delay {*}$register_clock 0.0 $register_chain_inputs
    set_output_delay {*}$register_clock 0.0 $register_chain_outputs
    # Outside shift the tester leaves the chain pins idle and no budget applies. A clk period bounds
    # the first and last flop of each chain, and hold is not checked at the pins.
    set_max_delay 12.2436 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 12.2436 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

# Resets
# Both go straight to the block, which asserts them asynchronously and releases them through
# its own synchronizers. A clk period bounds them and removal is not checked at the pins.
set_input_delay {*}$video_clock 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]
set_max_delay 12.2436 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

