# Scan chain description for chip integration, traced from a routed DEF
source flow/settings/common.tcl
source scripts/scan_stitch.tcl
package require json

set shift_period_ns 40.0
set enable_port scan_en
set mode_port scan_mode

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_VIEWS)/$macro.lef
}

# Hardened blocks: instance, abstract and scan description of each. A chain
# that enters a block's scan_in pin continues through that block's chain.
set blocks {}
if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach {instance abstract description} $::env(SCAN_BLOCKS) {
        read_lef $abstract
        set file [open $description]
        dict set blocks $instance [json::json2dict [read $file]]
        close $file
        dict set blocks $instance file [file tail $description]
    }
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
dict for {instance description} $blocks {
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $description design]} {
        error "no instance $instance of [dict get $description design]"
    }
}

# One chain for each scan_in port
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} { incr chain_count }
if {[$block findBTerm scan_out\[$chain_count\]] ne "NULL" || [$block findBTerm scan_out\[[expr {$chain_count - 1}]\]] eq "NULL"} {
    error "the scan_out ports do not pair with the $chain_count scan_in ports"
}

# Buffer or inverter of the kit, by name, with its output pin; repair and
# antenna fixing use every kind
proc repeater {master} {
    if {![regexp {__(clk)?(buf|bufbuf|bufinv|inv)_[0-9]+$} [$master getName] -> clock kind]} {
        return {}
    }
    if {$kind in {inv bufinv}} { return {inv Y} }
    return {buf X}
}

# Port behind a pin through buffers and inverters, with the inversions counted
proc source_port {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list [$port getName] $inversions] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return {} }
        set kind [lindex [repeater [[$driver getInst] getMaster]] 0]
        if {$kind eq ""} { return {} }
        if {$kind eq "inv"} { incr inversions }
        set iterm [[$driver getInst] findITerm A]
    }
    return {}
}

# Repair after stitching may put buffers and inverters into the scan path, so
# the trace follows both and counts the inversions up to each SCD pin.
proc scan_loads {net} {
    set found {}
    set stack [list [list $net 0]]
    set visited {}
    while {[llength $stack]} {
        lassign [lindex $stack end] net inversions
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited $net]} { continue }
        dict set visited $net 1
        foreach port [$net getBTerms] {
            if {[string match {scan_out\[*} [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            if {[dict exists $::blocks [$inst getName]] && [string match {scan_in\[*} $pin]} {
                lappend found [list block $iterm $inversions]
                continue
            }
            lassign [repeater [$inst getMaster]] kind pin
            if {$kind ne ""} {
                set out [[$inst findITerm $pin] getNet]
                if {$out ne "NULL"} {
                    lappend stack [list $out [expr {$inversions + ($kind eq "inv")}]]
                }
            }
        }
    }
    return $found
}

# Chain of a block whose scan_in is PIN, from the block's description
proc block_chain {instance pin} {
    foreach chain [dict get $::blocks $instance chains] {
        if {[dict get $chain scan_in] eq $pin} { return $chain }
    }
    error "pin $pin of $instance starts none of its chains"
}

# Chain from its scan_in port: {flop inversions} per cell, or {block
# inversions chain} for a block's chain, and the inversions from scan_in to
# the scan_out port
proc trace_chain {index} {
    set port [[ord::get_db_block] findBTerm scan_in\[$index\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_in\[$index\]" }
    set net [$port getNet]
    set total 0
    set cells {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $index forks or stops at net [$net getName]: [llength $loads] scan loads"
        }
        lassign [lindex $loads 0] kind load inversions
        incr total $inversions
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$index\]"} { error "chain $index ends at $load" }
            return [list $cells $total]
        }
        if {[llength $cells] > 100000} { error "chain $index does not end" }
        if {$kind eq "block"} {
            set inst [$load getInst]
            set inner [block_chain [$inst getName] [[$load getMTerm] getName]]
            lappend cells [list $inst $total $inner]
            if {[dict get $inner inverting]} { incr total }
            set net [[$inst findITerm [dict get $inner scan_out]] getNet]
            if {$net eq "NULL"} { error "chain $index stops at [dict get $inner scan_out] of [$inst getName]" }
            continue
        }
        lappend cells [list $load $total]
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} { error "chain $index stops at [$load getName], whose Q is open" }
    }
}

proc plain_name {name} {
    regsub -all {\\(.)} $name {\1}
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Clock port that shifts a chain's element
proc element_clock {cell} {
    lassign $cell inst parity inner
    if {$inner eq ""} { return [clock_port [clock_pin $inst]] }
    return [clock_port [$inst findITerm [dict get $inner clock]]]
}

# A block's chain within a chain: its cells, clock, enable and test mode
# pins, at the parity at which the chain enters it
proc add_block_chain {index clock cell} {
    upvar falling falling inverted inverted position position names names segments segments
    lassign $cell inst parity inner
    set instance [$inst getName]
    set key "$instance [dict get $inner chain]"
    if {[dict exists $::chained $key]} {
        error "chain [dict get $inner chain] of $instance is in chains [dict get $::chained $key] and $index"
    }
    dict set ::chained $key $index
    set flop_clock [element_clock $cell]
    if {$flop_clock ne $clock} {
        error "chain $index mixes $clock and $flop_clock at $instance"
    }
    set description [dict get $::blocks $instance]
    set enable [source_port [$inst findITerm [dict get $description scan_enable port]]]
    if {[lindex $enable 0] ne $::enable_port} {
        error "[dict get $description scan_enable port] of $instance is not driven from $::enable_port"
    }
    set active [expr {[dict get $description scan_enable active] eq "high"}]
    lappend ::polarities [expr {($active + [lindex $enable 1]) % 2 ? "high" : "low"}]
    set mode [source_port [$inst findITerm [dict get $description test_mode port]]]
    if {[lindex $mode 0] ne $::mode_port || ([dict get $description test_mode value] + [lindex $mode 1]) % 2 != 1} {
        error "[dict get $description test_mode port] of $instance is not held at its test value by $::mode_port at 1"
    }

    set held [dict create]
    foreach place [dict get $inner inverted_cells] { dict set held $place 1 }
    set first $position
    set place 0
    foreach name [dict get $inner cells] {
        if {($parity + [dict exists $held $place]) % 2} { lappend inverted $position }
        lappend names "[plain_name $instance]/$name"
        incr place
        incr position
    }
    incr falling [dict get $inner falling_edge_flops]
    lappend segments [list $instance [dict get $inner chain] $first [llength [dict get $inner cells]]]
}

# Every scan flop must sit in exactly one chain, shifted by its own clock
# and enabled by the scan_en port at one polarity.
set chained {}
set chains {}
set polarities {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] cells inversions
    if {[llength $cells] == 0} { error "chain $index is empty" }
    set clock [element_clock [lindex $cells 0]]
    set falling 0
    set inverted {}
    set position 0
    set names {}
    set segments {}
    foreach cell $cells {
        lassign $cell inst parity inner
        if {$inner ne ""} {
            add_block_chain $index $clock $cell
            continue
        }
        if {[dict exists $chained $inst]} {
            error "[$inst getName] is in chains [dict get $chained $inst] and $index"
        }
        dict set chained $inst $index
        set flop_clock [clock_port [clock_pin $inst]]
        if {$flop_clock ne $clock} {
            error "chain $index mixes $clock and $flop_clock at [$inst getName]"
        }
        if {[$inst findITerm CLK_N] ne "NULL"} { incr falling }
        if {$parity % 2} { lappend inverted $position }
        set enable [source_port [$inst findITerm SCE]]
        if {[lindex $enable 0] ne $enable_port} {
            error "SCE of [$inst getName] is not driven from $enable_port"
        }
        lappend polarities [expr {[lindex $enable 1] % 2 ? "low" : "high"}]
        lappend names [plain_name [$inst getName]]
        incr position
    }
    lappend chains [list $index $clock $falling [expr {$inversions % 2}] $inverted $names $segments]
}

set unchained [lmap inst [scan_flops] {
    if {[dict exists $chained $inst]} { continue }
    $inst getName
}]
if {[llength $unchained]} {
    error "[llength $unchained] scan flops in no chain, the first [lindex $unchained 0]"
}
dict for {instance description} $blocks {
    foreach inner [dict get $description chains] {
        if {![dict exists $chained "$instance [dict get $inner chain]"]} {
            error "chain [dict get $inner chain] of $instance is in no chain"
        }
    }
}
set polarities [lsort -unique $polarities]
if {[llength $polarities] != 1} { error "$enable_port reaches the flops at both polarities" }

# Description
file mkdir [file dirname $::env(SCAN_DESCRIPTION)]
set file [open $::env(SCAN_DESCRIPTION) w]
puts $file "\{"
puts $file "  \"design\": [json_string [$block getName]],"
puts $file "  \"source\": [json_string [file tail $::env(SCAN_DEF)]],"
puts $file "  \"scan_enable\": \{\"port\": \"$enable_port\", \"active\": \"[lindex $polarities 0]\"\},"
puts $file "  \"test_mode\": \{\"port\": \"$mode_port\", \"value\": 1\},"
puts $file "  \"shift_period_ns\": $shift_period_ns,"
if {[dict size $blocks]} {
    set entries {}
    dict for {instance description} $blocks {
        lappend entries [format {{"instance": %s, "design": %s, "description": %s}} [json_string $instance] \
            [json_string [dict get $description design]] [json_string [dict get $description file]]]
    }
    puts $file "  \"blocks\": \[[join $entries ", "]\],"
}
puts $file "  \"chains\": \["
set last [expr {[llength $chains] - 1}]
foreach chain $chains {
    lassign $chain index clock falling inverting inverted names segments
    set names [lmap name $names { json_string $name }]
    puts $file "    \{"
    puts $file "      \"chain\": $index,"
    puts $file "      \"clock\": \"$clock\","
    puts $file "      \"shift_edge\": \"[expr {$falling ? "mixed" : "rising"}]\","
    puts $file "      \"falling_edge_flops\": $falling,"
    puts $file "      \"scan_in\": \"scan_in\[$index\]\","
    puts $file "      \"scan_out\": \"scan_out\[$index\]\","
    puts $file "      \"length\": [llength $names],"
    puts $file "      \"inverting\": [expr {$inverting ? "true" : "false"}],"
    puts $file "      \"inverted_cells\": \[[join $inverted ", "]\],"
    if {[dict size $blocks]} {
        set entries [lmap segment $segments {
            lassign $segment instance inner first length
            format {{"instance": %s, "chain": %d, "first": %d, "length": %d}} [json_string $instance] $inner $first $length
        }]
        puts $file "      \"block_chains\": \[[join $entries ", "]\],"
    }
    puts $file "      \"cells\": \[\n        [join $names ",\n        "]\n      \]"
    puts $file "    \}[expr {$index < $last ? "," : ""}]"
}
puts $file "  \]"
puts $file "\}"
close $file

foreach chain $chains {
    lassign $chain index clock falling inverting inverted names
    puts [format "chain %d  %-8s %5d flops  %4d inverted" $index $clock [llength $names] [llength $inverted]]
}
puts "scan description written to $::env(SCAN_DESCRIPTION)"
