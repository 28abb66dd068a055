# Clock trees. Each clock port gets a buffer that drives the block's pin and
# one root for each group of stage registers. A group's registers must see
# the clock when the block's registers do, at the pin's arrival plus the
# block's mean insertion, so each root is fed through delay buffers, laid
# round the block's west and south edges for the far formatter stage.
source flow/top/common.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $name" }
    return [$port getNet]
}

proc group_pins {net pattern} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    if {![llength $pins]} { error "no registers match $pattern on [$net getName]" }
    return $pins
}

proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set inst [$::block findInst [file dirname $pin]]
        lassign [$inst getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [um [expr {$x / [llength $pins]}]] [um [expr {$y / [llength $pins]}]]
}

# Points every SPACING um along a path of corners, the first at half that
proc path_points {corners spacing} {
    set points {}
    set carried [expr {$spacing / 2.0}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
        set along [expr {$spacing - $carried}]
        while {$along < $length} {
            set share [expr {$along / $length}]
            lappend points [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
            set along [expr {$along + $spacing}]
        }
        set carried [expr {$length - ($along - $spacing)}]
    }
    return $points
}

# An inverter ahead of a load pin, on the pin's net
proc add_inverter {load name location} {
    set net [$load getNet]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_CHAIN_INVERTER)] $name]
    set out [odb::dbNet_create $::block ${name}_net]
    $out setSigType CLOCK
    $load disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $load connect $out
    lassign $location x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::held $inst
    return [$inst findITerm A]
}

# Arrival of a clock pin midway between early and late, as sign-off takes it.
# With both corners loaded the early arrival is the fast corner's, so the
# slow corner's midway is taken as its late arrival over the late derate,
# which the constraints put on every cell and net of the clock path.
proc pin_arrival {pin} {
    expr {[get_property [get_pins $pin] arrival_max_rise] / $::env(CLOCK_LATE_DERATE)}
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

# Port buffers, which drive the block's clock pins
set macro [block_instance]
set port_buffers {}
foreach clock {clk reg_clk} {
    set net [port_net $clock]
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [um [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax], ([$box xMin] + [$box xMax]) / 2))}]]
    set y [um [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax], ([$box yMin] + [$box yMax]) / 2))}]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_PORT_BUFFER) \
        -location [list $x $y] -buffer_name ${clock}_port_buffer -net_name ${clock}_port]
    dict set port_buffers $clock $buffer
}

# Roots, and the way round the block to each far root
set macro_box [$macro getBBox]
set block_west [um [$macro_box xMin]]
set block_east [um [$macro_box xMax]]
set block_south [um [$macro_box yMin]]
set block_north [um [$macro_box yMax]]
set roots {}
set held {}
foreach {clock group pattern} $::env(CLOCK_GROUPS) {
    set net [[[dict get $port_buffers $clock] findITerm X] getNet]
    set pins [group_pins $net $pattern]
    lassign [centre $pins] root_x root_y
    set root [insert_buffer -net [$net getName] -load_pins [get_pins $pins] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
        -location [list $root_x $root_y] -buffer_name ${group}_clock_root -net_name ${group}_clock]
    lappend held $root
    dict set roots $group [list $clock $root $pins]

    # A group beyond the block's east edge is reached through the south ring
    set chain {}
    if {$root_x > $block_east} {
        set port_x [um [lindex [[dict get $port_buffers $clock] getLocation] 0]]
        set port_y [um [lindex [[dict get $port_buffers $clock] getLocation] 1]]
        set ring_x [expr {$block_west / 2.0}]
        set ring_y [expr {$block_south / 2.0}]
        set far_x [expr {($block_east + [um [[$block getDieArea] xMax]]) / 2.0}]
        set corners [list [list $port_x $port_y] [list $ring_x $port_y] [list $ring_x $ring_y] \
            [list $far_x $ring_y] [list $far_x $root_y] [list $root_x $root_y]]
        set points [path_points $corners $::env(CLOCK_CHAIN_SPACING)]
        # inverters in pairs, so the way passes the clock's own polarity
        if {[llength $points] % 2} { lappend points [list $root_x $root_y] }
        set load [$root findITerm A]
        set index [llength $points]
        set chain $points
        foreach point [lreverse $points] {
            set load [add_inverter $load ${group}_clock_way$index $point]
            incr index -1
        }
    }
    puts "clock group $group: [llength $pins] registers, root at [format {%.1f %.1f} $root_x $root_y], [llength $chain] way buffers"
}
detailed_placement

# The builder's trees below the roots
set tree_nets [lmap {group entry} $roots { [[[lindex $entry 1] findITerm X] getNet] getName }]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# Balance by the slow corner's placement estimate. For each clock the aim is
# the latest of the block's registers (its pin's arrival plus its mean
# insertion) and the stage groups' own means, and the others get delay
# buffers ahead of their roots, or ahead of the block's pin, to meet it.
proc add_pad {load cell name location} {
    set pad [insert_buffer -load_pins [get_pins $load] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name ${name}_net]
    lappend ::held $pad
    return $pad
}

proc block_arrival {clock} {
    expr {[pin_arrival [[block_instance] getName]/$clock] + [dict get $::env(BLOCK_CLOCK_INSERTION) $clock]}
}

set lines {}
foreach clock {clk reg_clk} {
    estimate_parasitics -placement
    set aim [block_arrival $clock]
    foreach {group entry} $roots {
        lassign $entry group_clock root pins
        if {$group_clock eq $clock} { set aim [expr {max($aim, [mean_arrival $pins])}] }
    }

    # the block's pin, fed from beside its port buffer
    set buffer [dict get $port_buffers $clock]
    lassign [$buffer getLocation] x y
    set load [[block_instance] getName]/$clock
    set pads 0
    while {$aim - [block_arrival $clock] > $::env(CLOCK_TOLERANCE) && $pads < 40} {
        set pad [add_pad $load $::env(CLOCK_BLOCK_PAD_BUFFER) block_${clock}_pad$pads [list [um $x] [um $y]]]
        set load [$pad getName]/A
        incr pads
        detailed_placement
        estimate_parasitics -placement
    }
    set line [format "clock_block_%s aim %.3f arrival %.3f pads %d" $clock $aim [block_arrival $clock] $pads]
    puts $line
    lappend lines $line

    foreach {group entry} $roots {
        lassign $entry group_clock root pins
        if {$group_clock ne $clock} { continue }
        lassign [$root getLocation] x y
        set load [$root getName]/A
        set pads 0
        while {$aim - [mean_arrival $pins] > $::env(CLOCK_TOLERANCE) && $pads < 40} {
            set pad [add_pad $load $::env(CLOCK_PAD_BUFFER) ${group}_clock_pad$pads [list [um $x] [um $y]]]
            set load [$pad getName]/A
            incr pads
            detailed_placement
            estimate_parasitics -placement
        }
        set line [format "clock_group_%s aim %.3f mean %.3f pads %d" $group $aim [mean_arrival $pins] $pads]
        puts $line
        lappend lines $line
    }
}
detailed_placement
check_placement

# Repair must neither size nor remove the roots, the way round and the pads
foreach cell $held { $cell setDoNotTouch 1 }

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::flow_dir/reports/3_1_cts_latency.txt
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/3_1_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $::flow_dir/reports/3_1_cts_paths.txt
stage_report {*}$lines {*}[timing_lines]
save_stage
