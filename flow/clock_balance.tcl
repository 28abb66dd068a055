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
                if {[$output isOutputSignal]} { lappend found {*}[clock_tree_sinks [$output getNet]] }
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

proc balance_clock_trees {stage} {
    set means {}
    foreach net [clock_tree_roots] {
        set pins [clock_tree_sinks $net]
        if {[llength $pins] == 0} { continue }
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
        lappend means [list $net [expr {$sum / [llength $pins]}] [llength $pins]]
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $means { lindex $entry 1 }]]
    set step $::env(CLOCK_PAD_STEP)
    set pads 0
    foreach entry $means {
        lassign $entry net mean count
        set missing [expr {round(($latest - $mean) / $step)}]
        puts [format "tree %-40s %5d sinks, mean %.3f ns, %d pad buffers" [$net getName] $count $mean $missing]
        if {$missing == 0} { continue }

        # Trunk cells and pads are held once placed, and let go for the insertion
        set driver [[$net getFirstOutput] getInst]
        set root [$net getName]
        unset_dont_touch [get_cells [$driver getName]]
        unset_dont_touch [get_nets $root]
        for {set index 0} {$index < $missing} {incr index} {
            set name [$driver getName]_${stage}_pad$index
            insert_buffer -net $root -buffer_cell $::env(CLOCK_PAD_BUFFER) -buffer_name $name -net_name ${name}_in
            set_dont_touch [get_cells $name]
            incr pads
        }
        set_dont_touch [get_cells [$driver getName]]
    }
    puts "clk balance ($stage): $pads pad buffers, latest tree mean [format %.3f $latest] ns"
}
