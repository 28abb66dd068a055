# Root padding of the clk trees. The builder's trees below the taps and the
# clock gates differ in depth, so each tree whose registers get the clock
# early gets buffers at its root, one for each step of delay that it lacks
# against the latest tree. Arrivals are the slow corner's late ones.

proc clock_tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match *clkp* [$master getName]]} { continue }
        if {[$master isBlock] || [$master isSequential]} {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_tree_sinks [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Roots: nets driven by a trunk cell or a clock gate that feed no trunk cell;
# a spare clock gate drives no net
proc clock_tree_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match clk_trunk_* [$inst getName]]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL"} { set output [$inst findITerm X] }
        } elseif {[string match *clkp* $name]} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL"} { continue }
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clk_trunk_* [[$iterm getInst] getName]]} { set inner 1 }
        }
        if {!$inner} { lappend roots $net }
    }
    return $roots
}

proc tree_mean {net} {
    set pins [clock_tree_sinks $net]
    if {[llength $pins] == 0} { return "" }
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc tree_means {} {
    set means {}
    foreach net [clock_tree_roots] {
        set mean [tree_mean $net]
        if {$mean ne ""} { lappend means [list $net $mean [llength [clock_tree_sinks $net]]] }
    }
    return $means
}

proc pin_arrival {pin} { get_property [get_pins $pin] arrival_max_rise }

# Names made from generate-block instances lose their brackets, which the
# router would otherwise escape into net names that SPEF readers refuse
proc pad_name {name} { string map {[ _ ] _ \\ {}} $name }

# A pad ahead of a net's loads, or of the given loads only. The router
# appends a number to the name, so the pad is found as the loads' driver.
proc add_pad {net cell name {loads {}}} {
    set name [pad_name $name]
    set driver [[$net getFirstOutput] getInst]
    unset_dont_touch [get_cells [$driver getName]]
    unset_dont_touch [get_nets [$net getName]]
    if {[llength $loads] == 0} {
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name ${name}_in
        set pad [[$net getFirstOutput] getInst]
    } else {
        insert_buffer -net [$net getName] -load_pins [get_pins $loads] -buffer_cell $cell -buffer_name $name -net_name ${name}_out
        set pad [[[[ord::get_db_block] findITerm [lindex $loads 0]] getNet] getFirstOutput]
        set pad [$pad getInst]
    }
    $pad setDoNotTouch 1
    $driver setDoNotTouch 1
    return $pad
}

# Undo of add_pad: the pad's driver takes the pad's output net back
proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    set driver [$input getFirstOutput]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$output getFirstOutput]]
    $pad setDoNotTouch 0
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    odb::dbInst_destroy $pad
    set held {}
    foreach iterm [concat [list $driver] $loads] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    if {[llength [$input getITerms]] == 1} {
        $driver connect $output
        odb::dbNet_destroy $input
    } else {
        foreach load $loads { $load connect $input }
        odb::dbNet_destroy $output
    }
    foreach inst $held { $inst setDoNotTouch 1 }
}

# The net that a tree's own driver drives, ahead of any pads
proc driver_net {net} {
    set inst [[$net getFirstOutput] getInst]
    while {[string match *_pad* [$inst getName]] && [$inst findITerm A] ne "NULL"} {
        set net [[$inst findITerm A] getNet]
        set inst [[$net getFirstOutput] getInst]
    }
    return $net
}

# Fine balancing on a fresh estimate after the coarse pads. Each early tree
# tries one more pad of each fine size ahead of its coarse pads, where it
# loads only their input, and keeps the one that brings it nearest the
# latest tree. SRAM clock pins, single sinks at the end of long legs, get
# pads of their own in the same way.
proc balance_clock_fine {stage estimate} {
    estimate_parasitics $estimate
    set means [tree_means]
    set latest [tcl::mathfunc::max {*}[lmap entry $means { lindex $entry 1 }]]
    set limit $::env(CLOCK_FINE_TOLERANCE)
    set pads 0
    foreach entry $means {
        lassign $entry root mean
        for {set round 0} {$round < 3 && $latest - $mean > $limit} {incr round} {
            set best ""
            set best_error [expr {$latest - $mean}]
            foreach cell $::env(CLOCK_FINE_BUFFERS) {
                set name [[[[driver_net $root] getFirstOutput] getInst] getName]_${stage}_fine$round
                set pad [add_pad [driver_net $root] $cell $name]
                estimate_parasitics $estimate
                set error [expr {abs($latest - [tree_mean $root])}]
                remove_pad $pad
                if {$error < $best_error} {
                    set best $cell
                    set best_error $error
                }
            }
            if {$best eq ""} { break }
            add_pad [driver_net $root] $best $name
            incr pads
            estimate_parasitics $estimate
            set mean [tree_mean $root]
        }
        puts [format "tree %-40s fine to %.3f ns" [$root getName] $mean]
    }
    foreach net [clock_tree_roots] {
        foreach pin [clock_tree_sinks $net] {
            set inst [[ord::get_db_block] findInst [file dirname $pin]]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { continue }
            set arrival [pin_arrival $pin]
            set stem [string map {. _} [$inst getName]]_[file tail $pin]_${stage}
            for {set round 0} {$round < 4 && $latest - $arrival > $limit} {incr round} {
                set best ""
                set best_error [expr {$latest - $arrival}]
                foreach cell $::env(CLOCK_FINE_BUFFERS) {
                    set leaf [[[ord::get_db_block] findITerm $pin] getNet]
                    set pad [add_pad $leaf $cell ${stem}_pad$round $pin]
                    estimate_parasitics $estimate
                    set error [expr {abs($latest - [pin_arrival $pin])}]
                    remove_pad $pad
                    if {$error < $best_error} {
                        set best $cell
                        set best_error $error
                    }
                }
                if {$best eq ""} { break }
                set leaf [[[ord::get_db_block] findITerm $pin] getNet]
                add_pad $leaf $best ${stem}_pad$round $pin
                incr pads
                estimate_parasitics $estimate
                set arrival [pin_arrival $pin]
            }
            puts [format "sram pin %-50s to %.3f ns" $pin $arrival]
        }
    }
    puts "clk balance ($stage, fine): $pads pad buffers against a latest tree of [format %.3f $latest] ns"
}

# Coarse balancing: whole pads where a tree is early by more than three
# quarters of one, so that the fine pads make up the rest
proc balance_clock_trees {stage} {
    set means [tree_means]
    set latest [tcl::mathfunc::max {*}[lmap entry $means { lindex $entry 1 }]]
    set step $::env(CLOCK_PAD_STEP)
    set pads 0
    foreach entry $means {
        lassign $entry net mean count
        set missing [expr {int(floor(($latest - $mean) / $step + 0.25))}]
        puts [format "tree %-40s %5d sinks, mean %.3f ns, %d pad buffers" [$net getName] $count $mean $missing]
        if {$missing == 0} { continue }

        # Trunk cells and pads are held once placed, and let go for the insertion
        set driver [[$net getFirstOutput] getInst]
        set root [$net getName]
        unset_dont_touch [get_cells [$driver getName]]
        unset_dont_touch [get_nets $root]
        set added {}
        for {set index 0} {$index < $missing} {incr index} {
            set name [pad_name [$driver getName]_${stage}_pad$index]
            insert_buffer -net $root -buffer_cell $::env(CLOCK_PAD_BUFFER) -buffer_name $name -net_name ${name}_in
            lappend added [[$net getFirstOutput] getInst]
            incr pads
        }
        foreach pad $added { $pad setDoNotTouch 1 }
        set_dont_touch [get_cells [$driver getName]]
    }
    puts "clk balance ($stage): $pads pad buffers, latest tree mean [format %.3f $latest] ns"
}

# Balancing on the routed layout's extracted wires. The tree stage and
# global routing balance on estimates, and the routed trees part from them
# by tree: a tap's tree came up to 0.43 ns earlier than the tree stage had
# it, while the gated trees kept within 0.07 ns. Each tree (or SRAM clock
# pin) whose mean lies more than the tolerance from the sink-weighted mean
# of all gets the pads, or loses the pad, that bring it nearest to that
# mean. A pad's delay is measured on the pads already in the layout.
proc pad_delays {} {
    set sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {_(cts|grt)_(fine|pad)} [$inst getName]]} { continue }
        set master [[$inst getMaster] getName]
        if {![string match *clkbuf_* $master]} { continue }
        set name [$inst getName]
        set delay [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
        dict lappend sums $master $delay
    }
    set delays {}
    foreach cell $::env(CLOCK_FINE_BUFFERS) {
        if {![dict exists $sums $cell]} { continue }
        set values [dict get $sums $cell]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        dict set delays $cell [expr {$sum / [llength $values]}]
    }
    return $delays
}

# A tree's pads: those ahead of its root net's driver (a tap's) and those
# that the root net feeds one behind the other (a gate's)
proc root_pads {net} {
    set pattern {_(cts|grt|eco)_(fine|pad)}
    set pads {}
    set inst [[$net getFirstOutput] getInst]
    while {[regexp $pattern [$inst getName]] && [$inst findITerm A] ne "NULL"} {
        lappend pads $inst
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { break }
        set inst [[lindex $loads 0] getInst]
        if {![regexp $pattern [$inst getName]] || [$inst findITerm X] eq "NULL"} { break }
        lappend pads $inst
        set net [[$inst findITerm X] getNet]
    }
    return $pads
}

# The set of up to two pads whose delay is nearest the lack
proc pad_choice {delays lack} {
    set best {}
    set best_error [expr {abs($lack)}]
    set cells [dict keys $delays]
    foreach first $cells {
        foreach second [concat [list ""] $cells] {
            set chosen [expr {$second eq "" ? [list $first] : [list $first $second]}]
            set sum 0.0
            foreach cell $chosen { set sum [expr {$sum + [dict get $delays $cell]}] }
            if {abs($lack - $sum) < $best_error} {
                set best $chosen
                set best_error [expr {abs($lack - $sum)}]
            }
        }
    }
    return $best
}

# The plan: {add ROOT_NET CELLS}, {add_pin PIN CELLS} and {remove PAD} entries
proc routed_balance_plan {} {
    set limit $::env(CLOCK_FINE_TOLERANCE)
    set delays [pad_delays]
    puts "clk balance (routed): pad delays $delays"
    set means [tree_means]
    set weighted 0.0
    set count 0
    foreach entry $means {
        lassign $entry root mean sinks
        set weighted [expr {$weighted + $mean * $sinks}]
        incr count $sinks
    }
    set target [expr {$weighted / $count}]
    set plan {}
    # What the plan moves each tree by, which the SRAM clock pins on it take too
    set shift {}
    foreach entry $means {
        lassign $entry root mean sinks
        # An SRAM clock pin alone behind a tap is taken with the pins below
        set flops 0
        foreach pin [clock_tree_sinks $root] {
            set inst [[ord::get_db_block] findInst [file dirname $pin]]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { incr flops }
        }
        if {$flops == 0} { continue }
        set error [expr {$mean - $target}]
        if {abs($error) <= $limit} { continue }
        if {$error < 0} {
            set cells [pad_choice $delays [expr {-$error}]]
            if {[llength $cells]} { lappend plan [list add [[driver_net $root] getName] $cells] }
            dict set shift [$root getName] [tcl::mathop::+ 0.0 {*}[lmap cell $cells { dict get $delays $cell }]]
            puts [format "tree %-50s %.3f ns, %+.3f from the mean: %s" [$root getName] $mean $error [expr {[llength $cells] ? "pads $cells" : "no pad"}]]
        } else {
            # The pad whose removal brings the tree nearest the mean
            set best ""
            set best_error $error
            foreach pad [root_pads $root] {
                set name [$pad getName]
                set delay [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
                if {abs($error - $delay) < $best_error} {
                    set best $name
                    set best_error [expr {abs($error - $delay)}]
                }
            }
            if {$best ne ""} {
                lappend plan [list remove $best]
                dict set shift [$root getName] [expr {[pin_arrival $best/A] - [pin_arrival $best/X]}]
            }
            puts [format "tree %-50s %.3f ns, %+.3f from the mean: %s" [$root getName] $mean $error [expr {$best ne "" ? "pad $best out" : "no pad to take out"}]]
        }
    }
    foreach net [clock_tree_roots] {
        foreach pin [clock_tree_sinks $net] {
            set inst [[ord::get_db_block] findInst [file dirname $pin]]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { continue }
            set moved [expr {[dict exists $shift [$net getName]] ? [dict get $shift [$net getName]] : 0.0}]
            set error [expr {[pin_arrival $pin] + $moved - $target}]
            if {$error >= -$limit} { continue }
            set cells [pad_choice $delays [expr {-$error}]]
            if {[llength $cells]} { lappend plan [list add_pin $pin $cells] }
            puts [format "sram pin %-50s %+.3f from the mean: pads %s" $pin $error $cells]
        }
    }
    puts [format "clk balance (routed): mean of the trees %.3f ns, %d edits" $target [llength $plan]]
    return $plan
}

proc apply_balance_plan {plan} {
    set block [ord::get_db_block]
    set index 0
    foreach edit $plan {
        switch [lindex $edit 0] {
            add {
                lassign $edit kind root cells
                foreach cell $cells {
                    set net [$block findNet $root]
                    set driver [[$net getFirstOutput] getInst]
                    add_pad $net $cell [$driver getName]_eco_fine$index
                    incr index
                }
            }
            add_pin {
                lassign $edit kind pin cells
                set stem [string map {. _} [file dirname $pin]]_[file tail $pin]
                foreach cell $cells {
                    set leaf [[$block findITerm $pin] getNet]
                    add_pad $leaf $cell ${stem}_eco_pad$index $pin
                    incr index
                }
            }
            remove {
                remove_pad [$block findInst [lindex $edit 1]]
            }
        }
    }
}
