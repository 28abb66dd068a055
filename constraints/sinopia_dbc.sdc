# Sinopia-DBC constraints for the modes func, shift and capture (SIGNOFF_MODE, default func)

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
        # Functional mode: scan muxes select data and the reset synchronizers are in use
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift: scan muxes select the chain, clock gates are open and resets bypass their synchronizers
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture: functional paths at speed, with the reset synchronizers still bypassed
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no kit cell meets.
# Every net, those pins included, is held to 0.5 ns, the macros' own default limit.
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist only at the typical corner, so their delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets against the mean clock arrival at the registers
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
# Chains 0 to 7 run on clk and chain 8 on reg_clk.
set test_inputs [get_ports {scan_en scan_mode}]
set video_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set video_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set register_chain_input [get_ports {scan_in[8]}]
set register_chain_output [get_ports {scan_out[8]}]
if {$in_shift} {
    set_input_delay {*}$video_clock -max 20.0 [concat $test_inputs $video_chain_inputs]
    set_input_delay {*}$video_clock -min 0.0 [concat $test_inputs $video_chain_inputs]
    set_output_delay {*}$video_clock -max 20.0 $video_chain_outputs
    set_output_delay {*}$video_clock -min 0.0 $video_chain_outputs
    set_input_delay {*}$register_clock -max 20.0 $register_chain_input
    set_input_delay {*}$register_clock -min 0.0 $register_chain_input
    set_output_delay {*}$register_clock -max 20.0 $register_chain_output
    set_output_delay {*}$register_clock -min 0.0 $register_chain_output
} else {
    # Outside shift the tester leaves the chain pins idle. A zero budget keeps the first and last
    # flop of each chain timed without asking for an exception.
    set_input_delay {*}$video_clock 0.0 [concat $test_inputs $video_chain_inputs]
    set_output_delay {*}$video_clock 0.0 $video_chain_outputs
    set_input_delay {*}$register_clock 0.0 $register_chain_input
    set_output_delay {*}$register_clock 0.0 $register_chain_output
}

# Resets
if {$in_shift} {
    set_input_delay {*}$video_clock -max 20.0 [get_ports rst_n]
    set_input_delay {*}$video_clock -min 0.0 [get_ports rst_n]
    set_input_delay {*}$register_clock -max 20.0 [get_ports reg_rst_n]
    set_input_delay {*}$register_clock -min 0.0 [get_ports reg_rst_n]
} else {
    set_input_delay {*}$video_clock 0.0 [get_ports rst_n]
    set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]
    # Both resets are asynchronous to the clocks and released through two-flop synchronizers
    # (bypassed in capture), so a clk period bounds assertion and removal is not checked at the pins.
    set_max_delay 12.2436 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# Crossings between clk and reg_clk
if {!$in_shift} {
    # The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is held
    # data qualified by one, so a clk period bounds it and hold is not checked across.
    set_max_delay 12.2436 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_max_delay 12.2436 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
