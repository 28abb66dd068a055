# Clock tree: a placed trunk for clk, and the builder below its taps
source flow/common.tcl
source flow/settings/cts.tcl
source flow/clock_balance.tcl
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set core [$block getCoreArea]
set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]

# Logic band between the SRAM rows
set band_low [um [$core yMin]]
set band_high [um [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[um [$box yMax]] < $core_middle} {
        set band_low [expr {max($band_low, [um [$box yMax]])}]
    } else {
        set band_high [expr {min($band_high, [um [$box yMin]])}]
    }
}

# Sinks of the clk port net and the nets behind its clock gates
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set root_sinks {}
set gates {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lappend root_sinks $iterm
    set master [[$iterm getInst] getMaster]
    if {[string match *clkp* [$master getName]]} { lappend gates [$iterm getInst] }
}
set gated_nets {}
foreach gate $gates {
    set output [$gate findITerm GCLK]
    lappend gated_nets [$output getNet]
}
puts [format "clk: %d sinks on the port net, %d clock gates, band %.1f to %.1f um" \
    [llength $root_sinks] [llength $gates] $band_low $band_high]

# The gates take a larger drive, since each drives the first level of its
# tree directly once the builder's root buffer is taken out (below)
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate $gates {
    $gate swapMaster $gate_master
}

# Clock gates at the centre of the flip-flops that they gate, ahead of legalization
foreach gate $gates net $gated_nets {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $gate setPlacementStatus PLACED
}

# Tap grid over the core's width and the band's height
set x_low [um [$core xMin]]
set x_high [um [$core xMax]]
set columns $::env(CLOCK_TRUNK_COLUMNS)
set rows $::env(CLOCK_TRUNK_ROWS)
set centre_x [expr {($x_low + $x_high) / 2.0}]
set centre_y [expr {($band_low + $band_high) / 2.0}]

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set trunk_cells {}
set trunk_nets {}
set tap_nets {}
set taps {}

proc trunk_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::trunk_nets $net
    return $net
}

proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    set width [$::trunk_master getWidth]
    set height [$::trunk_master getHeight]
    $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [trunk_net ${name}_out]
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $inst
    return $output
}

# A straight run from one trunk point to the next, with an inverter at its
# start and more wherever the run is longer than the trunk span
proc run_pieces {from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    return [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_SPAN))))}]
}
proc trunk_run {name from_x from_y to_x to_y input {pieces 0}} {
    if {$pieces == 0} { set pieces [run_pieces $from_x $from_y $to_x $to_y] }
    set net $input
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set share [expr {double($piece) / $pieces}]
        set x [expr {$from_x + $share * ($to_x - $from_x)}]
        set y [expr {$from_y + $share * ($to_y - $from_y)}]
        set net [trunk_buffer ${name}_$piece $x $y $net]
    }
    return $net
}

# H-tree: each node splits its region in x while it has more than one
# column, then in y, and each leaf is a tap. Clock gates get nets of their
# own, so that they load no trunk net: a run beside each run into a node of
# two columns for the large gates, and one more inverter at each node of two
# rows for the small ones, level with its taps.
proc h_tree {name x y width height columns rows input {large_net ""} {small_net ""}} {
    if {$columns == 1 && $rows == 1} {
        lappend ::tap_nets $input
        lappend ::taps [list $x $y $input $large_net $small_net]
        return
    }
    if {$columns > 1} {
        set offset [expr {$width / 4.0}]
        foreach side {0 1} sign {-1 1} {
            set child_x [expr {$x + $sign * $offset}]
            set net [trunk_run ${name}$side $x $y $child_x $y $input]
            if {$columns == 4} {
                set large_net [trunk_run ${name}${side}_large $x $y $child_x $y $input]
                set ::large_origin([$large_net getName]) [list $x $y $input [run_pieces $x $y $child_x $y]]
            }
            h_tree ${name}$side $child_x $y [expr {$width / 2.0}] $height [expr {$columns / 2}] $rows $net $large_net
        }
    } else {
        if {$rows == 2} {
            set small_net [trunk_buffer ${name}_small $x $y $input]
        }
        set offset [expr {$height / 4.0}]
        foreach side {0 1} sign {-1 1} {
            set child_y [expr {$y + $sign * $offset}]
            set net [trunk_run ${name}$side $x $y $x $child_y $input]
            h_tree ${name}$side $x $child_y $width [expr {$height / 2.0}] $columns [expr {$rows / 2}] $net $large_net $small_net
        }
    }
}

# Feed from the port to the centre of the H-tree, along the port's height
set pin_box [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
set port_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set port_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_x [expr {max($port_x, [um [$core xMin]] + 5.0)}]

# The port meets a buffer, as every switching port does, and the feed's
# inverters start behind it.
foreach iterm $root_sinks { $iterm disconnect }
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)] clk_trunk_port]
$port_buffer setLocation [dbu $root_x] [expr {[dbu $port_y] - [$trunk_master getHeight] / 2}]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $clk_net
set feed [trunk_net clk_trunk_port_out]
[$port_buffer findITerm X] connect $feed
lappend trunk_cells $port_buffer
set feed [trunk_run clk_trunk_feed $root_x $port_y $centre_x $centre_y $feed]
h_tree clk_trunk_h $centre_x $centre_y [expr {$x_high - $x_low}] [expr {$band_high - $band_low}] $columns $rows $feed

# Each sink of the port net to its nearest tap. The builder puts a deeper
# tree behind a large clock gate, so such a gate takes a net two inverters
# earlier than its tap, and a small one a net level with it.
foreach iterm $root_sinks {
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set best_distance Inf
    foreach tap $taps {
        lassign $tap tap_x tap_y net early small
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
            if {[$iterm getInst] in $gates} {
                set gated [[[$iterm getInst] findITerm GCLK] getNet]
                set best [expr {[llength [$gated getITerms]] > $::env(CLOCK_GATE_LARGE) ? $early : $small}]
            }
        }
    }
    $iterm connect $best
}

# A large gate's tree is the deepest below the trunk, so the builder's
# tree over a large net, three levels where its gates spread over a
# quarter of the band, came on top of it and set the latest arrival.
# Each large gate takes a run of its own from the node where its large
# net starts. The runs of one node start behind one inverter there, which
# takes the large net's place on the node's net, and each has as many
# inverters as keep its clock at the taps' polarity.
set direct 0
set direct_nets {}
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set origin [$net getName]
    if {![info exists large_origin($origin)]} { continue }
    lassign $large_origin($origin) from_x from_y input large_pieces
    if {![info exists gate_fan($origin)]} {
        set gate_fan($origin) [trunk_buffer ${origin}_gates $from_x $from_y $input]
    }
    set box [$clock_pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pieces [run_pieces $from_x $from_y $x $y]
    if {(1 + $pieces - $large_pieces) % 2 != 0} { incr pieces }
    $clock_pin disconnect
    set run [trunk_run clk_trunk_gate$direct $from_x $from_y $x $y $gate_fan($origin) $pieces]
    $clock_pin connect $run
    lappend direct_nets $run
    incr direct
}
puts "clk: $direct large clock gates on runs of their own"

# A node's inverter for small or large clock gates drives nothing where no
# such gate lies nearest to its taps, so trunk cells left without loads are
# removed.
proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
set removed 1
while {$removed} {
    set removed 0
    foreach net $trunk_nets {
        if {[llength [net_loads $net]] > 0} { continue }
        set inst [[$net getFirstOutput] getInst]
        set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
        set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
        break
    }
}

# Every path from the port to a tap or a large gate must pass an even
# number of inverters
foreach net [concat [lmap tap $taps { lindex $tap 2 }] $direct_nets] {
    set stages 0
    set tap_net $net
    while {$net ne [[$port_buffer findITerm X] getNet]} {
        set driver [$net getFirstOutput]
        set net [[[$driver getInst] findITerm A] getNet]
        incr stages
    }
    if {$stages % 2 != 0} { error "trunk net [$tap_net getName] is $stages inverters from the port" }
}
puts [format "clk trunk: %d buffers, %d taps, centre %.1f %.1f um" \
    [llength $trunk_cells] [llength $tap_nets] $centre_x $centre_y]

# Trunk cells stay where they are put
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# The builder below the taps, behind the clock gates and on reg_clk
estimate_parasitics -placement
# The gates' own nets get a tree too, as one inverter cannot drive dozens
# of gates spread over a column in the slew limit
set gate_nets [lsort -unique [concat [lmap tap $taps { lindex $tap 3 }] [lmap tap $taps { lindex $tap 4 }]]]
set gate_nets [lmap net $gate_nets { expr {$net in $trunk_nets ? $net : [continue]} }]
set built_nets [concat $tap_nets $gate_nets $gated_nets [[$block findBTerm reg_clk] getNet]]
clock_tree_synthesis \
    -clk_nets [lmap net $built_nets { $net getName }] \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_buffer_max_cap_derate $::env(CTS_CAP_DERATE)

# The builder starts each tree with a root buffer that has one driver and
# one load, a trunk inverter or a clock gate. It costs a stage of about
# 0.35 ns on every path, so it is taken out wherever its driver then holds
# the slew at the tree's first level within CLOCK_ROOT_SLEW.
estimate_parasitics -placement
set roots_out 0
foreach net [concat $tap_nets $gate_nets $gated_nets] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { continue }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} { continue }
    set master [$root getMaster]
    set name [$root getName]
    set location [$root getLocation]
    set output [[$root findITerm X] getNet]
    set output_name [$output getName]
    set level [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $output
    foreach iterm $level { $iterm connect $net }
    estimate_parasitics -placement
    set slew 0.0
    foreach iterm $level {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $::env(CLOCK_ROOT_SLEW)} {
        incr roots_out
        continue
    }
    # Put back as it was
    set root [odb::dbInst_create $block $master $name]
    $root setLocation {*}$location
    $root setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    foreach iterm $level {
        $iterm disconnect
        $iterm connect $output
    }
    [$root findITerm A] connect $net
    [$root findITerm X] connect $output
}
puts "clk tree roots: $roots_out root buffers taken out"

# Balance the trees, with the constraints read as behind the tree. Taking
# a pad out again can take a trunk net with it, so the nets are held by name.
set trunk_net_names [lmap net $trunk_nets { $net getName }]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_trees cts
balance_clock_fine cts -placement

foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach name $trunk_net_names {
    if {[$block findNet $name] ne "NULL"} { set_dont_touch [get_nets $name] }
}

# A clock with only a few registers can be left without a tree; its port
# net then gets one buffer so that sign-off sees a built clock.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set sinks 0
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[regexp {clk(buf|inv)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
                incr sinks
            }
        }
        if {!$buffered && $sinks > 0} {
            set name [get_name $clock]
            puts "clock $name has no tree, so its port gets a buffer"
            insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUF) \
                -buffer_name ${name}_root_buffer -net_name ${name}_root
        }
    }
}

detailed_placement
check_placement

# The SDC is read again behind the tree for the port budgets
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $::flow_dir/reports/3_1_cts_skew.txt
report_clock_latency >> $::flow_dir/reports/3_1_cts_skew.txt
stage_report {*}[timing_lines]
save_stage
