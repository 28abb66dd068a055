# Reset trees: the net behind each scan bypass mux built from the mux for the latest arrival
source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/reset_tree.tcl
load_stage -tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set core [$block getCoreArea]

# Listed cells, as read_cell_list reads them
set listed {}
set file [open $::env(DONT_USE_FILE)]
foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend listed {*}$line }
}
close $file

proc tree_master {name} {
    if {$name in $::listed} { error "$name is on the cell list" }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}
set inverter [tree_master $::env(RESET_TREE_CELL)]
set buffer [tree_master $::env(RESET_TREE_BUFFER)]
set port_buffer [tree_master $::env(RESET_TREE_PORT_BUFFER)]
set enable_cell [tree_master $::env(RESET_TREE_ENABLE_CELL)]
set tie_cell [tree_master $::env(TIE_CELL)]

# Buffers and inverters by their Liberty function
set kinds {}
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set kind ""
        if {$cell ne ""} {
            if {[sta::LibertyCell_is_buffer $cell]} { set kind buffer }
            if {[sta::LibertyCell_is_inverter $cell]} { set kind inverter }
        }
        dict set ::kinds $name $kind
    }
    dict get $::kinds $name
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    error "[$inst getName] has no output"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    error "[$inst getName] has no input"
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads behind a net through buffers and inverters: the repeaters, and each
# other load with the inversions between the net and it
proc cone {net} {
    set repeaters {}
    set sinks {}
    set start $net
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {$net ne $start && [llength [$net getBTerms]] > 0} { error "reset net [$net getName] reaches a port" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set kind [repeater_kind $inst]
            if {$kind eq ""} {
                lappend sinks [list $iterm $inversions]
                continue
            }
            lappend repeaters $inst
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$inversions + ($kind eq "inverter")}]]
            }
        }
    }
    list $repeaters $sinks
}

# The port that drives a net through buffers and inverters, if any
proc port_of {net} {
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[repeater_kind $inst] eq ""} { return "" }
        set net [[input_iterm $inst] getNet]
        if {$net eq "NULL"} { return "" }
    }
    set ports [$net getBTerms]
    expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}
}

proc core_point {x y} {
    set inset 5.0
    list [expr {min(max($x, [um [$::core xMin]] + $inset), [um [$::core xMax]] - $inset)}] \
        [expr {min(max($y, [um [$::core yMin]] + $inset), [um [$::core yMax]] - $inset)}]
}

# One stage centred on a point, driving a new net
proc stage_cell {name master x y input} {
    lassign [core_point $x $y] x y
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [input_iterm $inst] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    [output_iterm $inst] connect $output
    lappend ::tree_cells $inst
    lappend ::tree_nets $output
    return $output
}

# A straight run from one point to the next: the given cell at its start
# and an inverter wherever the run is longer than the span. Where the run
# must end with a given polarity (parity 0 or 1) it takes one piece fewer if
# the pieces stay within a quarter over the span, or else its last cell
# changes between inverter and buffer. With build 0 nothing is built.
# Returns the net at the end and the run's inversions.
proc run {name from_x from_y to_x to_y input first {parity ""} {build 1}} {
    set span $::env(RESET_TREE_SPAN)
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set pieces [expr {max(1, int(ceil($length / $span)))}]
    set cells [lrepeat $pieces $::inverter]
    lset cells 0 $first
    set inversions [llength [lsearch -all -exact $cells $::inverter]]
    if {$parity ne "" && $inversions % 2 != $parity} {
        if {$pieces > 1 && $length / ($pieces - 1) <= 1.25 * $span} {
            set cells [lrange $cells 0 end-1]
        } else {
            lset cells end [expr {[lindex $cells end] eq $::inverter ? $::buffer : $::inverter}]
        }
        set pieces [llength $cells]
        set inversions [llength [lsearch -all -exact $cells $::inverter]]
    }
    if {!$build} { return [list "" $inversions] }
    set net $input
    foreach cell $cells piece [lsearch -all $cells *] {
        set share [expr {double($piece) / $pieces}]
        set x [expr {$from_x + $share * ($to_x - $from_x)}]
        set y [expr {$from_y + $share * ($to_y - $from_y)}]
        set net [stage_cell ${name}_run$piece $cell $x $y $net]
    }
    list $net $inversions
}

proc bounds {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Halves the largest group along its longer side until there are count
# groups: at the median, or for a group that a leaf could drive but for its
# span, at the widest gap, so that a stray sink does not drag a chain of
# small stages behind it
proc split_sinks {sinks count} {
    set groups [list $sinks]
    while {[llength $groups] < $count} {
        set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
        set largest [lindex $groups 0]
        if {[llength $largest] < 2} { break }
        lassign [bounds $largest] x_low y_low x_high y_high
        set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 1 : 2}]
        set sorted [lsort -real -index $axis $largest]
        set cut [expr {[llength $sorted] / 2}]
        if {[llength $sorted] <= $::env(RESET_TREE_LEAF_SINKS)} {
            set widest -1.0
            for {set index 1} {$index < [llength $sorted]} {incr index} {
                set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
                if {$gap > $widest} {
                    set widest $gap
                    set cut $index
                }
            }
        }
        set groups [concat [lrange $groups 1 end] [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]]
    }
    return $groups
}

proc is_leaf {sinks} {
    lassign [bounds $sinks] x_low y_low x_high y_high
    expr {[llength $sinks] <= $::env(RESET_TREE_LEAF_SINKS) &&
          ($x_high - $x_low) + ($y_high - $y_low) <= $::env(RESET_TREE_LEAF_SPAN) || [llength $sinks] == 1}
}

# A node of the tree at a point, fed by a net that arrives there with the
# given inversions from the mux. Each group of sinks that a leaf can drive
# is driven by the last cell of a run from the node towards its centroid,
# and each larger group gets a run to its centroid and a node there. A run
# into a node starts with a buffer where an inverter would leave most
# leaves behind it on a buffer for their polarity. Returns the leaves and
# how many of them end on a buffer; with build 0 nothing is built.
proc grow {name x y input inversions polarity sinks {build 1}} {
    set count [expr {min($::env(RESET_TREE_BRANCHES), max(2, int(ceil(double([llength $sinks]) / $::env(RESET_TREE_LEAF_SINKS)))))}]
    set groups [expr {[is_leaf $sinks] ? [list $sinks] : [split_sinks $sinks $count]}]
    set leaves 0
    set buffered 0
    set index 0
    foreach group $groups {
        lassign [centroid $group] child_x child_y
        if {[is_leaf $group]} {
            set parity [expr {($polarity - $inversions) % 2}]
            lassign [run ${name}_$index $x $y $child_x $child_y $input $::inverter "" 0] net added
            incr buffered [expr {$added % 2 != $parity}]
            lassign [run ${name}_$index $x $y $child_x $child_y $input $::inverter $parity $build] net added
            if {$build} { foreach sink $group { [lindex $sink 0] connect $net } }
            incr leaves
        } else {
            set first $::inverter
            lassign [run ${name}_$index $x $y $child_x $child_y $input $first "" 0] net added
            lassign [grow ${name}_$index $child_x $child_y "" [expr {$inversions + $added}] $polarity $group 0] \
                child_leaves child_buffered
            if {2 * $child_buffered > $child_leaves} {
                set first $::buffer
                set child_buffered [expr {$child_leaves - $child_buffered}]
            }
            if {$build} {
                lassign [run ${name}_$index $x $y $child_x $child_y $input $first "" 1] net added
                grow ${name}_$index $child_x $child_y $net [expr {$inversions + $added}] $polarity $group
            }
            incr leaves $child_leaves
            incr buffered $child_buffered
        }
        incr index
    }
    list $leaves $buffered
}

# Stages from a sink back to the mux, and their inversions
proc path_to {iterm mux} {
    set stages 0
    set inversions 0
    set net [$iterm getNet]
    while {[[$net getFirstOutput] getInst] ne $mux} {
        set inst [[$net getFirstOutput] getInst]
        incr stages
        if {[repeater_kind $inst] eq "inverter"} { incr inversions }
        set net [[input_iterm $inst] getNet]
    }
    list $stages $inversions
}

# Liberty function of a cell's output, evaluated for a dict of pin values
set functions {}
proc pin_function {master output} {
    if {![dict exists $::functions $master/$output]} {
        dict set ::functions $master/$output [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    }
    dict get $::functions $master/$output
}

proc evaluate {function values} {
    set names [lsort -command {apply {{a b} { expr {[string length $b] - [string length $a]} }}} [dict keys $values]]
    foreach name $names {
        set function [regsub -all "\\m$name\\M" $function [dict get $values $name]]
    }
    expr [string map {* && + ||} $function]
}

# The gates from a data sink to the clock gate enable that it alone feeds,
# each as {instance pin inversions}, the inversions being those of the
# repeaters ahead of the pin; empty where a gate has another load
proc enable_chain {iterm} {
    set chain [list [list [$iterm getInst] [[$iterm getMTerm] getName] 0]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [lindex $chain end 0]
        if {[[$inst getMaster] isSequential]} { return {} }
        lassign [cone [[output_iterm $inst] getNet]] repeaters loads
        if {[llength $loads] != 1} { return {} }
        lassign [lindex $loads 0] load inversions
        set next [$load getInst]
        set pin [[$load getMTerm] getName]
        lappend chain [list $next $pin $inversions]
        if {[string match *clkp* [[$next getMaster] getName]]} {
            return [expr {$pin eq "GATE" ? $chain : {}}]
        }
    }
    return {}
}

# Whether the enable at the end of a chain is on for every value of the
# chain's other inputs while the data sink's pin holds the given value
proc enable_forced {chain value} {
    set free 0
    foreach link [lrange $chain 0 end-1] {
        lassign $link inst pin
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} { incr free }
        }
    }
    if {$free > 12} { return 0 }
    for {set code 0} {$code < (1 << $free)} {incr code} {
        set level $value
        set bit 0
        foreach link [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            lassign $link inst pin
            set values [dict create $pin $level]
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $name eq $pin} { continue }
                dict set values $name [expr {($code >> $bit) & 1}]
                incr bit
            }
            set output [[[output_iterm $inst] getMTerm] getName]
            set level [expr {[evaluate [pin_function [[$inst getMaster] getName] $output] $values] ^ ([lindex $next 2] % 2)}]
        }
        if {!$level} { return 0 }
    }
    return 1
}

# The pins of the enable cell: the reset pin and the value at which it
# turns the output on whatever the other pin holds, and the other pin,
# which the output follows otherwise
set enable_inputs {}
foreach mterm [$enable_cell getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getIoType] eq "INPUT"} { lappend enable_inputs [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { set enable_output [$mterm getName] }
}
set enable_reset ""
foreach reset_pin $enable_inputs logic_pin [lreverse $enable_inputs] {
    foreach value {0 1} {
        set table {}
        foreach reset_level [list $value [expr {!$value}]] {
            foreach logic_level {0 1} {
                lappend table [evaluate [pin_function [$enable_cell getName] $enable_output] \
                    [dict create $reset_pin $reset_level $logic_pin $logic_level]]
            }
        }
        if {$table eq {1 1 0 1} && $enable_reset eq ""} {
            lassign [list $reset_pin $value $logic_pin] enable_reset enable_reset_value enable_logic
        }
    }
}
if {[llength $enable_inputs] != 2 || $enable_reset eq ""} {
    error "$::env(RESET_TREE_ENABLE_CELL) is no two-input OR of an enable and a reset"
}

set tree_cells {}
set tree_nets {}
set lines {}
set report {}
foreach port $::env(RESET_TREE_PORTS) {
    set port_net [[$block findBTerm $port] getNet]

    # The bypass mux: the load of the port whose select comes from scan_mode
    lassign [cone $port_net] port_repeaters port_sinks
    set mux ""
    foreach entry $port_sinks {
        set inst [[lindex $entry 0] getInst]
        set select [$inst findITerm S]
        if {$select eq "NULL" || [$select getNet] eq "NULL"} { continue }
        if {[port_of [$select getNet]] eq "scan_mode"} {
            if {$mux ne ""} { error "$port has two bypass muxes, [$mux getName] and [$inst getName]" }
            set mux $inst
        }
    }
    if {$mux eq ""} { error "no bypass mux behind $port" }
    foreach entry $port_sinks {
        if {[lindex $entry 1] % 2 != 0} { error "$port reaches [[[lindex $entry 0] getInst] getName] inverted" }
    }
    set mux_net [[output_iterm $mux] getNet]
    lassign [cone $mux_net] mux_repeaters mux_sinks

    # Sinks by kind and by the polarity that each needs from the mux
    set classes {}
    set placed {}
    set wanted {}
    foreach entry $mux_sinks {
        lassign $entry iterm inversions
        set inst [$iterm getInst]
        set kind data
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in $::env(RESET_TREE_ASYNC_PINS)} {
            set kind async
        }
        lassign [centre $iterm] x y
        dict lappend classes [list $kind [expr {$inversions % 2}]] [list $iterm $x $y]
        lappend placed [list $iterm $x $y]
        dict set wanted $iterm [expr {$inversions % 2}]
    }
    puts [format "%s: bypass mux %s, %d repeaters before it and %d behind it, %s" $port [$mux getName] \
        [llength $port_repeaters] [llength $mux_repeaters] \
        [join [lmap {class sinks} $classes { string cat "[llength $sinks] [lindex $class 0] sinks of polarity [lindex $class 1]" }] ", "]]

    # The old buffering goes, nets and all
    foreach entry [concat $port_sinks $mux_sinks] { [lindex $entry 0] disconnect }
    set old_nets {}
    foreach inst [concat $port_repeaters $mux_repeaters] {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} { lappend old_nets $output }
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $old_nets] { odb::dbNet_destroy $net }

    # The mux at the centre of its sinks, at the largest drive of its kind
    set family [regsub {_[0-9]+$} [[$mux getMaster] getName] ""]
    foreach drive {1 2 4 8} {
        set master [[ord::get_db] findMaster ${family}_$drive]
        if {$master ne "NULL" && [$master getName] ni $listed} { set mux_master $master }
    }
    $mux swapMaster $mux_master
    lassign [bounds $placed] x_low y_low x_high y_high
    lassign [core_point [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] mux_x mux_y
    $mux setLocation [expr {[dbu $mux_x] - [[$mux getMaster] getWidth] / 2}] [expr {[dbu $mux_y] - [[$mux getMaster] getHeight] / 2}]
    $mux setPlacementStatus PLACED
    lappend tree_cells $mux

    # Feed from the port to the mux, with the port's own buffer at the pin
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    lassign [core_point [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] pin_x pin_y
    lassign [run ${port}_tree_feed $pin_x $pin_y $mux_x $mux_y $port_net $port_buffer 0] feed_net
    foreach entry $port_sinks { [lindex $entry 0] connect $feed_net }

    # The reset term of a clock gate enable moves from the enable's logic to
    # a two-input gate at the gate's pin, since the logic behind the reset can
    # take 1 ns at ss (or3 and or4 cells). Its pin in that logic is tied to
    # the released level, which leaves the enable as it was wherever the
    # reset forces it on; an enable that the reset does not force on, or
    # whose logic has other loads, keeps its term.
    set mux_port_pin ""
    foreach entry $port_sinks {
        if {[[lindex $entry 0] getInst] eq $mux} { set mux_port_pin [[[lindex $entry 0] getMTerm] getName] }
    }
    set mux_values {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal]} { dict set mux_values [[$iterm getMTerm] getName] 0 }
    }
    dict set mux_values S 1
    dict set mux_values $mux_port_pin 1
    set released [evaluate [pin_function [[$mux getMaster] getName] [[[output_iterm $mux] getMTerm] getName]] $mux_values]
    set reset_polarity [expr {$enable_reset_value ^ !$released}]
    set moved 0
    set added {}
    foreach polarity {0 1} {
        if {![dict exists $classes [list data $polarity]]} { continue }
        set kept {}
        foreach sink [dict get $classes [list data $polarity]] {
            set iterm [lindex $sink 0]
            set asserted [expr {!$released ^ $polarity}]
            set chain [enable_chain $iterm]
            if {[llength $chain] == 0 || ![enable_forced $chain $asserted]} {
                lappend kept $sink
                continue
            }
            set name ${port}_enable$moved
            set tie [odb::dbInst_create $block $tie_cell ${name}_tie]
            $tie setLocation {*}[[$iterm getInst] getLocation]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block ${name}_tie_out]
            [$tie findITerm [expr {$asserted ? "LO" : "HI"}]] connect $tie_net
            $iterm connect $tie_net
            dict unset wanted $iterm

            # The clock tree holds its gates, so the hold is let go for the change
            set gate [lindex $chain end 0]
            set held [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            set enable [$gate findITerm GATE]
            set enable_net [$enable getNet]
            $enable disconnect
            set cell [odb::dbInst_create $block $enable_cell ${name}_gate]
            $cell setLocation {*}[$gate getLocation]
            $cell setPlacementStatus PLACED
            [$cell findITerm $enable_logic] connect $enable_net
            set gate_net [odb::dbNet_create $block ${name}_gate_out]
            [$cell findITerm $enable_output] connect $gate_net
            $enable connect $gate_net
            $gate setDoNotTouch $held
            lappend tree_cells $cell
            lappend tree_nets $gate_net
            set input [$cell findITerm $enable_reset]
            lappend added [list $input {*}[centre $input]]
            dict set wanted $input $reset_polarity
            incr moved
        }
        if {[llength $kept] > 0} {
            dict set classes [list data $polarity] $kept
        } else {
            dict unset classes [list data $polarity]
        }
    }
    if {[llength $added] > 0} { dict lappend classes [list data $reset_polarity] {*}$added }
    set placed [concat {*}[dict values $classes]]
    lappend lines "${port}_enables_moved $moved"

    # Behind the mux an inverter for the sinks that need the mux inverted and
    # a buffer for the others, then the data sinks' early branch and the
    # registers' tree
    set roots {}
    foreach polarity {0 1} {
        if {[llength [dict filter $classes script {class sinks} { expr {[lindex $class 1] == $polarity} }]] == 0} { continue }
        dict set roots $polarity [stage_cell ${port}_tree_root$polarity [expr {$polarity ? $inverter : $buffer}] \
            $mux_x $mux_y $mux_net]
    }
    foreach kind {data async} {
        foreach polarity {0 1} {
            if {![dict exists $classes [list $kind $polarity]]} { continue }
            grow ${port}_tree_$kind$polarity $mux_x $mux_y [dict get $roots $polarity] $polarity $polarity \
                [dict get $classes [list $kind $polarity]]
        }
    }

    # Every sink must keep its polarity
    set depth {}
    foreach entry $placed {
        set iterm [lindex $entry 0]
        lassign [path_to $iterm $mux] stages inversions
        if {$inversions % 2 != [dict get $wanted $iterm]} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its reset polarity"
        }
        lappend depth $stages
    }
    dict set report $port [list $mux $placed $feed_net]
    lappend lines [format "%s_mux %s %.1f %.1f" $port [$mux getName] $mux_x $mux_y]
    lappend lines "${port}_sinks [llength $placed]"
    lappend lines "${port}_levels [tcl::mathfunc::min {*}$depth] [tcl::mathfunc::max {*}$depth]"
}

# The muxes' select from scan_mode, which the flow times with the test pins
# free: rebuilt from its pin for the muxes' new places, so that its long
# path does not hold back repair elsewhere
set select_port [$block findBTerm scan_mode]
set select_net [$select_port getNet]
lassign [cone $select_net] select_repeaters select_sinks
foreach entry $select_sinks { [lindex $entry 0] disconnect }
set old_nets {}
foreach inst $select_repeaters {
    set output [[output_iterm $inst] getNet]
    if {$output ne "NULL"} { lappend old_nets $output }
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] { odb::dbNet_destroy $net }
set box [lindex [[lindex [$select_port getBPins] 0] getBoxes] 0]
lassign [core_point [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] pin_x pin_y
set select_buffered [stage_cell scan_mode_tree_port $port_buffer $pin_x $pin_y $select_net]
foreach polarity {0 1} {
    set sinks {}
    foreach entry $select_sinks {
        lassign $entry iterm inversions
        if {$inversions % 2 == $polarity} { lappend sinks [list $iterm {*}[centre $iterm]] }
    }
    if {[llength $sinks] > 0} { grow scan_mode_tree_$polarity $pin_x $pin_y $select_buffered 0 $polarity $sinks }
}
lappend lines "scan_mode_sinks [llength $select_sinks]"

# Placed, then held, so that repair, hold fixing, routing repair and power recovery leave them
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
    set_dont_touch [get_nets [$net getName]]
}
foreach port [concat $::env(RESET_TREE_PORTS) scan_mode] {
    set_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
    if {$port eq "scan_mode"} { continue }
    set_dont_touch [get_nets [[[output_iterm [lindex [dict get $report $port] 0]] getNet] getName]]
}

set masters {}
foreach inst $tree_cells { dict incr masters [[$inst getMaster] getName] }
dict for {master count} $masters { lappend lines "cells $master $count" }

# Arrival at the sinks after the port's own, on the placement estimate at
# ss, with the bypass selected as in shift and capture
set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -placement
foreach port $::env(RESET_TREE_PORTS) {
    lassign [dict get $report $port] mux placed
    set start [get_property [get_pins ${port}_tree_feed_run0/A] arrival_max_rise]
    foreach kind {async data} {
        set arrivals {}
        foreach entry $placed {
            set iterm [lindex $entry 0]
            set inst [$iterm getInst]
            set async [expr {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in $::env(RESET_TREE_ASYNC_PINS)}]
            if {$async != ($kind eq "async")} { continue }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            lappend arrivals [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $start}]
        }
        if {[llength $arrivals] == 0} { continue }
        lappend lines [format "%s_%s_arrival_ns %.3f %.3f" $port $kind [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}

unset_case_analysis [get_ports scan_mode]

stage_report {*}$lines {*}[timing_lines]
save_stage
