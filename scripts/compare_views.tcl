# Port slack of a timing view against flat timing of the block, run by OpenSTA from mk/views.mk

set design sinopia_dbc
set side $::env(COMPARE_SIDE)
set compare_dir $::env(COMPARE_DIR)
set corner $::env(VIEW_CORNER)
set results $compare_dir/flat_$corner.tcl
set wrapper $compare_dir/wrapper.v

# A model may be this much more optimistic than the flat block
set tolerance 0.010

# Port groups: name, from, to
set groups {
    vin         {vin_*}                                 {}
    vout        {}                                      {vout_*}
    reg_inputs  {reg_req reg_we reg_addr* reg_wdata*}   {}
    reg_outputs {}                                      {reg_ack reg_rdata*}
}

proc group_slack {from to delay} {
    set arguments [list -path_delay $delay -group_path_count 1]
    if {$from ne ""} { lappend arguments -from [get_ports $from] }
    if {$to ne ""} { lappend arguments -to [get_ports $to] }
    set paths [find_timing_paths {*}$arguments]
    if {[llength $paths] == 0} { error "no path [concat $from $to] ($delay)" }
    return [get_property [lindex $paths 0] slack]
}

# Early and late arrival of the clock's rising edge at a port budget's reference register
proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    set index [lsearch $words -reference_pin]
    if {$index < 0} { error "$clock has no reference register; is its tree built?" }
    with_output_to_variable report [list report_arrival -digits 6 [lindex $words $index+1]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no rising arrival of $clock at its reference register"
    }
    return [list $early $late]
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

switch $side {
    flat {
        foreach file $::env(REFERENCE_LIBERTY) {
            read_liberty $file
        }
        read_verilog $::env(VIEWS_NETLIST)
        link_design $design
        read_spef $::env(VIEW_SPEF)
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]

        set flat {}
        foreach clock {clk reg_clk} {
            dict set flat reference $clock [reference_arrival $clock]
        }
        foreach {group from to} $groups {
            foreach delay {max min} {
                dict set flat slack $group $delay [group_slack $from $to $delay]
            }
        }
        file mkdir $compare_dir
        set file [open $results w]
        puts $file [list set flat $flat]
        close $file

        # Wrapper: one instance of the block, every port passed through
        set ports {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set base [regsub {\[\d+\]$} $name ""]
            set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
            if {![dict exists $ports $base] || $bit > [lindex [dict get $ports $base] 1]} {
                dict set ports $base [list [get_property $port direction] $bit]
            }
        }
        set file [open $wrapper w]
        puts $file "module wrapper ([join [dict keys $ports] {, }]);"
        dict for {base values} $ports {
            lassign $values direction high
            set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
            puts $file "    $direction $range$base;"
        }
        set connections [lmap base [dict keys $ports] { format ".%s(%s)" $base $base }]
        puts $file "    $design u_block ([join $connections {, }]);"
        puts $file "endmodule"
        close $file
        puts "flat $corner: [dict get $flat slack]"
    }

    model {
        source $results
        read_liberty $::env(VIEW_LIBERTY)
        read_verilog $wrapper
        link_design wrapper

        # The model holds no register, so every budget counts from the clock
        # pin. The constraints' 5% cell-delay derate stays on, as at a top:
        # the model's clock-to-output arcs are written without it, and its
        # check arcs, which carry it already, are not derated again.
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]

        # Move each budget to the reference register's arrival as the flat run
        # counts it: late for a launch, early for a capture in setup, and the
        # other way round in hold.
        lassign [dict get $flat reference clk] clk_early clk_late
        lassign [dict get $flat reference reg_clk] reg_early reg_late
        set offsets [dict create \
            vin [list [expr {-$clk_late}] $clk_early] \
            vout [list $clk_early [expr {-$clk_late}]] \
            reg_inputs [list [expr {-$reg_late}] $reg_early] \
            reg_outputs [list $reg_early [expr {-$reg_late}]]]

        set failures 0
        puts [format "%-12s %-5s %9s %9s %9s" group check flat model model-flat]
        foreach {group from to} $groups {
            foreach delay {max min} {
                set offset [lindex [dict get $offsets $group] [expr {$delay eq "max" ? 0 : 1}]]
                set model [expr {[group_slack $from $to $delay] + $offset}]
                set reference [dict get $flat slack $group $delay]
                set difference [expr {$model - $reference}]
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                puts [format "%-12s %-5s %9.3f %9.3f %9.3f" $group $check $reference $model $difference]
                if {$difference > $tolerance} {
                    puts "FAIL $::env(VIEW_LIBERTY): $group $check slack [format %.3f $difference] ns better than flat"
                    incr failures
                }
            }
        }
        if {$failures} {
            exit 1
        }
        puts "$corner: no port slack of the model is more than $tolerance ns better than flat"
    }

    default {
        error "unknown COMPARE_SIDE '$side'"
    }
}
