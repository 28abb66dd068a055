# Session set-up shared by every layout stage

set_thread_count 8
source flow/settings/common.tcl

set flow_dir $::env(FLOW_DIR)
set sram_views $::env(SRAM_VIEWS)
file mkdir $flow_dir/reports

proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $::env(LIB_$corner)
        foreach macro $::env(MACRO_NAMES) {
            read_liberty -corner $corner [lindex [glob $::sram_views/$macro*.lib] 0]
        }
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $::env(MACRO_NAMES) {
        read_lef $::sram_views/$macro.lef
    }
}

proc read_cell_list {} {
    set cells {}
    set file [open $::env(DONT_USE_FILE)]
    foreach line [split [read $file] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} { lappend cells {*}$line }
    }
    close $file
    if {[llength $cells] == 0} { error "cell list $::env(DONT_USE_FILE) is empty" }
    set_dont_use $cells
}

# The flow times the func mode with the test pins free, so that the shift
# paths through SCD also get hold repair.
proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_wire_rates
}

# Signal estimates take the measured averages. Layers take their resistance
# from the LEF and the measured capacitance, and the clock nets, which are
# routed on met3 and met4, take that layer's figures rather than the signal
# average with its many vias.
proc set_wire_rates {} {
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set cuts [set_cut_resistance]
    foreach corner $::env(CORNERS) {
        foreach {name ohms} $cuts {
            set_layer_rc -corner $corner -via $name -resistance [expr {$ohms / 1000.0}]
        }
        lassign $::env(WIRE_RC_$corner) resistance capacitance
        foreach name {met1 met2 met3 met4 met5} {
            set layer [$tech findLayer $name]
            set per_um [expr {[$layer getResistance] / (double([$layer getWidth]) / $dbu) / 1000.0}]
            set_layer_rc -corner $corner -layer $name -resistance $per_um -capacitance $capacitance
        }
        set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $capacitance
        set_wire_rc -clock -corner $corner -layer $::env(MIN_CLK_ROUTING_LAYER)
    }
}

# Resistance of each cut layer of the loaded technology, in ohms, read from
# the kit's LEF; the loaded layers take it for extraction and estimates
proc set_cut_resistance {} {
    set file [open $::env(CUT_RESISTANCE_LEF)]
    set text [read $file]
    close $file
    set found {}
    set layer ""
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER { set layer [lindex $words 1]; set type "" }
            TYPE { set type [lindex $words 1] }
            RESISTANCE {
                if {$layer ne "" && $type eq "CUT" && [string is double -strict [lindex $words 1]]} {
                    dict set found $layer [lindex $words 1]
                }
            }
            END { if {[lindex $words 1] eq $layer} { set layer "" } }
        }
    }
    set tech [[ord::get_db] getTech]
    set cuts {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT"} { continue }
        set name [$layer getName]
        if {![dict exists $found $name]} { error "no resistance for cut layer $name in $::env(CUT_RESISTANCE_LEF)" }
        $layer setResistance [dict get $found $name]
        lappend cuts $name [dict get $found $name]
    }
    if {[llength $cuts] == 0} { error "the technology has no cut layers" }
    return $cuts
}

# Extraction of a saved DEF with one corner's rules. It runs in the extractor
# that sign-off runs, because the router's own gives this layout's clock nets
# from 22% less to 38% more capacitance with the same rules and cuts, and its
# metal the resistance of the estimates (runs/clock_tree.rst).
proc extract_layout {def rules spef} {
    set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set script [string map [list @def $def @rules $rules @spef $spef] {
        source flow/common.tcl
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

# Every stage but the first starts from the database of the one before.
# Behind the tree the SDC is read with clock_tree_built set, so that the port
# budgets count from the registers' mean clock arrival.
proc load_stage {{tree ""}} {
    read_libraries
    read_db $::env(STAGE_IN)
    read_cell_list
    if {$tree eq "-tree"} {
        set ::clock_tree_built 1
    }
    read_constraints
    if {$tree eq "-tree"} {
        set_propagated_clock [all_clocks]
    }
}

# The database for the next stage, a DEF for sign-off and pictures, and a
# netlist without the cells that have no logic, for the equivalence check
proc save_stage {} {
    set stem [file rootname $::env(STAGE_OUT)]
    write_db $::env(STAGE_OUT)
    write_def $stem.def
    write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $stem.v
}

proc stage_name {} { file rootname [file tail $::env(STAGE_OUT)] }

proc report_file {} { return $::flow_dir/reports/[stage_name].txt }

# Figures of a stage, printed and kept in its report
proc stage_report {args} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} { continue }
        if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} { continue }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set lines {}
    lappend lines "stage [stage_name]"
    lappend lines [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
    lappend lines "instances [llength [$block getInsts]]"
    foreach line $args { lappend lines $line }
    set text [join $lines \n]
    puts $text
    set file [open [report_file] w]
    puts $file $text
    close $file
}

proc timing_lines {} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
        lappend lines [format "tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
        lappend lines [format "hold_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
    }
    lappend lines "slew_violations [sta::max_slew_violation_count]"
    lappend lines "capacitance_violations [sta::max_capacitance_violation_count]"
    return $lines
}

# Hold repair with plain buffers (the cell list bars the delay cells). The
# cells it adds are listed for the hold share.
proc repair_hold {} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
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

# Every port that switches meets a buffer first: each load of an input, and
# the driver of an output. Timing-driven placement and repair can take out
# the port buffers of synthesis, so such a port gets one back.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set added 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND} || [$port getName] in $clocks} { continue }
        set net [$port getNet]
        if {$net eq "NULL"} { continue }
        set input [expr {[$port getIoType] eq "INPUT"}]
        set bare 0
        foreach iterm [$net getITerms] {
            if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || ![regexp {__(clk)?buf_[0-9]+$} [$master getName]]} { set bare 1 }
            }
        }
        if {$bare} {
            set name [string map {[ _ ] ""} [$port getName]]
            insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
                -buffer_name ${name}_port_buffer -net_name ${name}_port
            incr added
        }
    }
    return $added
}
