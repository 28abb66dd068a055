# Scan chain description, traced from the database: each chain from its
# scan_in port through the SCD pins, and any buffers and inverters that
# repair put in, to its scan_out port

# Output pin of a buffer or inverter, and whether it inverts
proc repeater_output {master} {
    if {![regexp {__(clk)?(buf|bufbuf|bufinv|inv)_[0-9]+$} [$master getName] -> clock kind]} {
        return {}
    }
    if {$kind in {inv bufinv}} { return {Y 1} }
    return {X 0}
}

# The next SCD pin or the scan_out port behind a net, with the inversions
# on the way
proc scan_successor {net index} {
    set found {}
    set stack [list [list $net 0]]
    set visited {}
    while {[llength $stack]} {
        lassign [lindex $stack end] net inversions
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited $net]} { continue }
        dict set visited $net 1
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_out\[$index\]"} { lappend found [list port $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $inversions]
                continue
            }
            set repeater [repeater_output [$inst getMaster]]
            if {$repeater ne ""} {
                lassign $repeater pin inverts
                set out [[$inst findITerm $pin] getNet]
                if {$out ne "NULL"} { lappend stack [list $out [expr {$inversions + $inverts}]] }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan chain $index forks or stops at net [$net getName]"
    }
    return [lindex $found 0]
}

# The chain's flops in shift order; ::scan_inversions holds the count of
# inversions from scan_in to scan_out
proc trace_scan_chain {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_in\[$index\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_in\[$index\]" }
    set net [$port getNet]
    set cells {}
    set ::scan_inversions 0
    while 1 {
        lassign [scan_successor $net $index] next inversions
        incr ::scan_inversions $inversions
        if {$next eq "port"} { return $cells }
        if {[llength $cells] > 100000} { error "scan chain $index does not end" }
        lappend cells $next
        set net [[$next findITerm Q] getNet]
    }
}

proc write_scan_chains {file_name count enable {first 0}} {
    set file [open $file_name w]
    puts $file "\{"
    puts $file "  \"enable\": \"$enable\","
    puts $file "  \"chains\": \["
    for {set index $first} {$index < $count} {incr index} {
        set cells [trace_scan_chain $index]
        set clock [clock_port [clock_pin [lindex $cells 0]]]
        set names [lmap inst $cells { format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$inst getName]] }]
        puts $file "    \{"
        puts $file "      \"chain\": $index,"
        puts $file "      \"name\": \"chain$index\","
        puts $file "      \"clock\": \"$clock\","
        puts $file "      \"scan_in\": \"scan_in\[$index\]\","
        puts $file "      \"scan_out\": \"scan_out\[$index\]\","
        puts $file "      \"length\": [llength $cells],"
        puts $file "      \"inverting\": [expr {$::scan_inversions % 2 ? "true" : "false"}],"
        puts $file "      \"cells\": \[\n        [join $names ",\n        "]\n      \]"
        puts $file "    \}[expr {$index < $count - 1 ? "," : ""}]"
    }
    puts $file "  \]"
    puts $file "\}"
    close $file
}
