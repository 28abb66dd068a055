# Session set-up of the trial top's stages: the block's flow procedures with the
# top's settings, and the block read from its views
source flow/common.tcl
source flow/top/settings.tcl

proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $::env(LIB_$corner)
        read_liberty -corner $corner $::env(BLOCK_LIB_$corner)
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(BLOCK_LEF)
}

proc block_instance {} {
    set inst [[ord::get_db_block] findInst $::env(BLOCK_INSTANCE)]
    if {$inst eq "NULL"} { error "no instance $::env(BLOCK_INSTANCE)" }
    return $inst
}

# Extraction as the block's flow does it, in a session set up for the top
proc extract_layout {def rules spef} {
    set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set script [string map [list @def $def @rules $rules @spef $spef] {
        source flow/top/common.tcl
        if {[catch {
            read_physical
            read_def {@def}
            set_cut_resistance
            extract_parasitics -ext_model_file {@rules}
            write_spef {@spef}
        } message]} {
            puts "Error: $message"
            exit 1
        }
        exit
    }]
    file mkdir $::flow_dir/logs
    set log $::flow_dir/logs/extract_[file rootname [file tail $spef]].log
    file delete $spef
    if {[catch {exec {*}$extractor -no_init -no_splash << $script >& $log}] || ![file isfile $spef]} {
        error "extraction of $def to $spef failed, see $log"
    }
}

# Hold at the input ports, one buffer at a time, each round timed before the
# next. The resizer's hold repair puts three buf_1 before a register whose
# input misses hold by 0.03 ns, since it counts a buffer's delay without the
# wire that the buffer then drives, where one is enough. Each round estimates
# the new wires as the stage does (-placement or -global_routing); on an
# extracted layout (none) they count as having no wire, which leaves the
# delay short.
proc repair_input_hold {estimate} {
    set cell [lindex [get_lib_cells */$::env(HOLD_INPUT_BUFFER)] 0]
    for {set round 1} {$round <= $::env(HOLD_INPUT_ROUNDS)} {incr round} {
        set ends {}
        foreach port [all_inputs] {
            set path [find_timing_paths -from $port -path_delay min]
            if {![llength $path] || [get_property $path slack] >= $::env(HOLD_SLACK_MARGIN)} { continue }
            lappend ends [get_property $path endpoint]
        }
        if {![llength $ends]} { return }
        foreach end $ends {
            insert_buffer -load_pins [list $end] -buffer_cell $cell -buffer_name hold_input -net_name hold_input
        }
        if {$estimate ne "none"} { estimate_parasitics $estimate }
    }
}

# Hold repair of the top's misses alone. Without -hold_missed_only the repair
# also pads every end that meets hold narrowly, for a share of the whole
# area with the block's, which put 140 buffers on ends that had met hold.
proc repair_hold {{estimate -placement}} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_input_hold $estimate
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set added [open $::flow_dir/hold_cells_[stage_name].txt w]
    set count 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $added "[$inst getName] [[$inst getMaster] getName]"
            incr count
        }
    }
    close $added
    return $count
}

# The flow times the func mode with the test pins free, so scan_en, timed on
# clk, also reaches the reg_clk flops' scan enables. The clocks are
# asynchronous outside shift and sign-off's modes hold scan_en, so the flow
# bounds that crossing by a clk period and leaves its hold unchecked.
proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_delay 12.2436 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_wire_rates
}
