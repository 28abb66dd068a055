# Scan stitching by location, after the first global placement.
# Chains 0 to 7 share the clk flops in equal counts and chain 8 takes the
# reg_clk flops, so no chain crosses a clock domain.

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm D] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port behind a register's clock pin, through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            error "clock of [[$iterm getInst] getName] passes through [$inst getName]"
        }
        set iterm [lindex $inputs 0]
    }
    error "clock of [[$iterm getInst] getName] is too deep to trace"
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    return $pin
}

# First stage of a synchronizer: D comes straight from a register of the
# other clock, or from a constant (a reset synchronizer)
proc first_stage {inst domains} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[string match *conb* [[$source getMaster] getName]]} { return 1 }
    if {[dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst]} {
        return 1
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up and down columns, so that a chain starts and ends at the south edge
proc serpentine {flops columns} {
    set xs [lmap inst $flops { lindex [location $inst] 0 }]
    set low [tcl::mathfunc::min {*}$xs]
    set high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
    set width [expr {double($high - $low) / $columns}]
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set column [expr {int(($x - $low) / $width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [$inst getName] $inst]
    }
    lmap item [lsort -index 1 -integer [lsort -index 0 -integer [lsort -index 2 $keyed]]] { lindex $item 3 }
}

proc order_chain {flops column_width} {
    if {[llength $flops] < 2} { return $flops }
    set xs [lmap inst $flops { lindex [location $inst] 0 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set columns [expr {2 * max(1, int(ceil($span / (2.0 * $column_width))))}]
    set ordered [serpentine $flops $columns]

    # Falling-edge flops shift first, and the chain must not end on the first
    # stage of a synchronizer.
    set falling {}
    set rising {}
    foreach inst $ordered {
        if {[$inst findITerm CLK_N] ne "NULL"} { lappend falling $inst } else { lappend rising $inst }
    }
    set ordered [concat $falling $rising]
    return $ordered
}

# Bus brackets in a new instance or net name do not survive the parasitics'
# name escaping, so port buffers take the port's name with plain underscores
proc port_buffer_name {port_name} {
    return [string map {[ _ ] {}} $port_name]_buffer
}

proc connect_scan_in {port_name inst} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] [port_buffer_name $port_name]]
    set inner [odb::dbNet_create $block [port_buffer_name $port_name]ed]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    [$inst findITerm SCD] connect $inner
    return $buffer
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $q connect $net
    }
    return $net
}

# Removes a net that nothing reads, and the buffers and tie cell behind it
proc drop_unread {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
        }
        set driver [net_driver $net]
        set next NULL
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            set inputs [signal_inputs $cell]
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            } elseif {[llength $inputs] != 0} {
                return
            }
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    # a tie cell that still drives its other output
                    $driver disconnect
                    odb::dbNet_destroy $net
                    return
                }
            }
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# The scan output is tied low in the RTL, so the netlist drives it from a
# port buffer or straight from a tie cell. The port buffer is kept and fed
# from the chain's end, and whatever drove it before is removed once nothing
# reads it. Timing-driven placement may have rebuilt the tie's fanout, so
# only the port buffer itself is relied on.
proc connect_scan_out {port_name inst} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "$port_name has no driver" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *conb* $master]} {
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] [port_buffer_name $port_name]]
        [$buffer findITerm X] connect $net
        set input [$buffer findITerm A]
        set old NULL
    } elseif {[regexp {__(clk)?buf_[0-9]+$} $master]} {
        set input [lindex [signal_inputs $cell] 0]
        set old [$input getNet]
        $input disconnect
    } else {
        error "$port_name is driven by $master [$cell getName], not by a tie or a port buffer"
    }
    $input connect [q_net $inst]
    if {$old ne "NULL"} { drop_unread $old }
}

proc stitch_chain {index flops} {
    connect_scan_in scan_in\[$index\] [lindex $flops 0]
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set previous [lindex $flops [expr {$k - 1}]]
        [[lindex $flops $k] findITerm SCD] connect [q_net $previous]
    }
    connect_scan_out scan_out\[$index\] [lindex $flops end]
}

# Returns a list of chains, each {clock flops}; the first takes the number first_index
proc stitch_scan_chains {chains_per_clock spare_clock column_width {first_index 0}} {
    set main_clock [lindex $chains_per_clock 0]
    set main_count [lindex $chains_per_clock 1]
    set domains {}
    foreach inst [scan_flops] {
        dict set domains $inst [clock_port [clock_pin $inst]]
    }
    set main {}
    set spare {}
    dict for {inst clock} $domains {
        if {$clock eq $main_clock} {
            lappend main $inst
        } elseif {$clock eq $spare_clock} {
            lappend spare $inst
        } else {
            error "flop [$inst getName] is clocked by '$clock', which has no chain"
        }
    }

    # Equal shares of the main clock's flops, cut from west to east
    set by_x {}
    foreach inst $main {
        lappend by_x [list [lindex [location $inst] 0] [$inst getName] $inst]
    }
    set by_x [lmap item [lsort -index 0 -integer [lsort -index 1 $by_x]] { lindex $item 2 }]
    set groups {}
    set total [llength $by_x]
    for {set index 0} {$index < $main_count} {incr index} {
        set first [expr {$index * $total / $main_count}]
        set last [expr {($index + 1) * $total / $main_count - 1}]
        lappend groups [list $main_clock [lrange $by_x $first $last]]
    }
    lappend groups [list $spare_clock $spare]

    set chains {}
    set index $first_index
    foreach group $groups {
        lassign $group clock flops
        if {[llength $flops] == 0} { error "chain $index has no flops" }
        set ordered [order_chain $flops $column_width]

        # a first stage may not close the chain: move the last other flop to the end
        if {[first_stage [lindex $ordered end] $domains]} {
            for {set k [expr {[llength $ordered] - 2}]} {$k >= 0} {incr k -1} {
                if {![first_stage [lindex $ordered $k] $domains]} { break }
            }
            if {$k < 0} { error "chain $index holds only synchronizer first stages" }
            set closing [lindex $ordered $k]
            set ordered [concat [lreplace $ordered $k $k] [list $closing]]
        }
        stitch_chain $index $ordered
        lappend chains [list $clock $ordered]
        incr index
    }
    return $chains
}
