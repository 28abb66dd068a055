# Walk of the clk network from its port, shared by the clock report and comparison

# Buffers, antenna load cells, clock gates, nets and sinks behind the clk
# port; each sink's gate is in group_of (empty for an ungated sink), and
# gated lists the buffers behind a gate
proc clock_network {} {
    set block [ord::get_db_block]
    set network [dict create buffers {} gated {} loads {} gates {} nets {} sinks {} group_of {}]
    set pending [list [list [[$block findBTerm clk] getNet] ""]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net group
        dict lappend network nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[string match *clkp* $name]} {
                dict lappend network gates $inst
                lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            } elseif {[$master isBlock] || [$master isSequential]} {
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                dict lappend network sinks $pin
                dict set network group_of $pin $group
            } elseif {[regexp {__(clk)?(buf|inv)_} $name]} {
                set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
                if {[$output getNet] eq "NULL"} {
                    # an antenna repair's load cell
                    dict lappend network loads $inst
                    continue
                }
                dict lappend network buffers $inst
                if {$group ne ""} { dict lappend network gated $inst }
                lappend pending [list [$output getNet] $group]
            } else {
                error "unexpected cell $name ([$inst getName]) in the clk network"
            }
        }
    }
    if {[llength [dict get $network sinks]] == 0} { error "no sinks found behind the clk port" }
    return $network
}

proc is_macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    [$inst getMaster] isBlock
}

# Arrival of the rising edge: the middle of the early and late arrival under the derates
proc clock_arrival {pin} {
    set object [get_pins $pin]
    if {$object eq ""} { error "no pin $pin in the timing graph" }
    set late [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at $pin"
    }
    expr {($late + $early) / 2.0}
}

# A clk net without parasitics would be timed as a bare pin, so a SPEF that
# lacks one stops the report. The timer lists such nets by their drivers;
# a net that drives nothing (an unused tap) has no wire and is left out.
proc check_annotated {nets spef} {
    set drivers {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {$driver ne "NULL" && [llength $loads] > 0} {
            dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] 1
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing {}
    foreach line [lrange [split $text \n] 1 end] {
        set pin [string trim $line]
        if {[dict exists $drivers $pin]} { lappend missing $pin }
    }
    if {[llength $missing] > 0} {
        error "[llength $missing] clk nets without parasitics in $spef, such as the one of [lindex $missing 0]"
    }
}
