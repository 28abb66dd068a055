# Scan chain description for chip integration, traced from a routed DEF
source flow/settings/common.tcl
source flow/settings/place.tcl
source scripts/scan_stitch.tcl

set shift_period_ns 40.0
set enable_port scan_en
set mode_port scan_mode

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_VIEWS)/$macro.lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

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
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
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

# Chain from its scan_in port: {flop inversions} per cell, and the scan_out
# port with the inversions from scan_in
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

# Every scan flop must sit in exactly one chain, shifted by its own clock
# and enabled by the scan_en port at one polarity.
set chained {}
set chains {}
set polarities {}
for {set index 0} {$index < $::env(SCAN_CHAIN_COUNT)} {incr index} {
    lassign [trace_chain $index] cells inversions
    if {[llength $cells] == 0} { error "chain $index is empty" }
    set clock [clock_port [clock_pin [lindex $cells 0 0]]]
    set falling 0
    set inverted {}
    set position 0
    foreach cell $cells {
        lassign $cell inst parity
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
        incr position
    }
    lappend chains [list $index $clock $falling [expr {$inversions % 2}] $inverted [lmap cell $cells { lindex $cell 0 }]]
}

set unchained [lmap inst [scan_flops] {
    if {[dict exists $chained $inst]} { continue }
    $inst getName
}]
if {[llength $unchained]} {
    error "[llength $unchained] scan flops in no chain, the first [lindex $unchained 0]"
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
puts $file "  \"chains\": \["
set last [expr {[llength $chains] - 1}]
foreach chain $chains {
    lassign $chain index clock falling inverting inverted cells
    set names [lmap inst $cells { json_string [plain_name [$inst getName]] }]
    puts $file "    \{"
    puts $file "      \"chain\": $index,"
    puts $file "      \"clock\": \"$clock\","
    puts $file "      \"shift_edge\": \"[expr {$falling ? "mixed" : "rising"}]\","
    puts $file "      \"falling_edge_flops\": $falling,"
    puts $file "      \"scan_in\": \"scan_in\[$index\]\","
    puts $file "      \"scan_out\": \"scan_out\[$index\]\","
    puts $file "      \"length\": [llength $cells],"
    puts $file "      \"inverting\": [expr {$inverting ? "true" : "false"}],"
    puts $file "      \"inverted_cells\": \[[join $inverted ", "]\],"
    puts $file "      \"cells\": \[\n        [join $names ",\n        "]\n      \]"
    puts $file "    \}[expr {$index < $last ? "," : ""}]"
}
puts $file "  \]"
puts $file "\}"
close $file

foreach chain $chains {
    lassign $chain index clock falling inverting inverted cells
    puts [format "chain %d  %-8s %5d flops  %4d inverted" $index $clock [llength $cells] [llength $inverted]]
}
puts "scan description written to $::env(SCAN_DESCRIPTION)"
