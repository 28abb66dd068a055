# Reset paths of a globally routed database in one mode (SIGNOFF_MODE), by kind of end: slack
# against the spare-fix guard and the aim at global route, and the delay from the pin
source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set mode $::env(SIGNOFF_MODE)
set guard_ns 1.1
set aim_ns 1.3

read_libraries
read_db $::env(TIMING_DB)

# Routing again as the stage did, for the wires' parasitics; the database keeps no guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rates
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set out [open $::env(RESET_REPORT) w]
puts $out "mode $mode"

# Tree cells by master
set masters {}
foreach inst [$block getInsts] {
    if {[regexp {^(rst_n|reg_rst_n|scan_mode)_(tree|enable)} [$inst getName]]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
dict for {master count} $masters { puts $out "cells $master $count" }

# Each end of a reset port by kind: the asynchronous pins of registers, clock gate enables and
# other data pins. Delay runs from the port to the end, stages are the cells between.
puts $out [format "%-10s %-10s %5s %7s %5s %5s %7s %7s %7s" port kind ends worst <1.3 <1.1 nearest farthest stages]
foreach port {rst_n reg_rst_n} {
    set ends {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1] {
        set points [get_property $path points]
        set launch [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] pin]
        set cell [get_cells -of_objects $end]
        set pin [get_property $end lib_pin_name]
        if {[string match *clkp* [get_property $cell ref_name]]} {
            set kind enable
        } elseif {$pin in {RESET_B SET_B}} {
            set kind recovery
        } else {
            set kind data
        }
        set stages 0
        foreach point $points {
            if {[get_property [get_property $point pin] direction] eq "output"} { incr stages }
        }
        dict lappend ends $kind [list [get_property $path slack] [expr {[get_property $path arrival] - $launch}] $stages]
    }
    foreach kind {recovery enable data} {
        if {![dict exists $ends $kind]} { continue }
        set rows [dict get $ends $kind]
        set slacks [lmap row $rows { lindex $row 0 }]
        set delays [lmap row $rows { lindex $row 1 }]
        set stages [lmap row $rows { lindex $row 2 }]
        puts $out [format "%-10s %-10s %5d %7.3f %5d %5d %7.3f %7.3f %3d-%-3d" $port $kind [llength $rows] \
            [tcl::mathfunc::min {*}$slacks] [llength [lmap slack $slacks { expr {$slack < $aim_ns ? 1 : [continue]} }]] \
            [llength [lmap slack $slacks { expr {$slack < $guard_ns ? 1 : [continue]} }]] \
            [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
            [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages]]
    }
}
close $out
puts "reset paths of $mode written to $::env(RESET_REPORT)"
