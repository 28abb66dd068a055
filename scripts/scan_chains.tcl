# Scan chain description, traced from the database: each chain from its
# scan_in port through the SCD pins and any buffers to its scan_out port

# The next SCD pin or the scan_out port behind a net, through buffers
proc scan_successor {net index} {
    set found {}
    set stack [list $net]
    set visited {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited $net]} { continue }
        dict set visited $net 1
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_out\[$index\]"} { lappend found port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend stack $out }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan chain $index forks or stops at net [$net getName]"
    }
    return [lindex $found 0]
}

proc trace_scan_chain {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_in\[$index\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_in\[$index\]" }
    set net [$port getNet]
    set cells {}
    while 1 {
        set next [scan_successor $net $index]
        if {$next eq "port"} { return $cells }
        if {[llength $cells] > 100000} { error "scan chain $index does not end" }
        lappend cells $next
        set net [[$next findITerm Q] getNet]
    }
}

proc write_scan_chains {file_name count enable} {
    set file [open $file_name w]
    puts $file "\{"
    puts $file "  \"enable\": \"$enable\","
    puts $file "  \"chains\": \["
    for {set index 0} {$index < $count} {incr index} {
        set cells [trace_scan_chain $index]
        set clock [clock_port [clock_pin [lindex $cells 0]]]
        set names [lmap inst $cells { format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$inst getName]] }]
        puts $file "    \{"
        puts $file "      \"name\": \"chain$index\","
        puts $file "      \"clock\": \"$clock\","
        puts $file "      \"scan_in\": \"scan_in\[$index\]\","
        puts $file "      \"scan_out\": \"scan_out\[$index\]\","
        puts $file "      \"length\": [llength $cells],"
        puts $file "      \"cells\": \[\n        [join $names ",\n        "]\n      \]"
        puts $file "    \}[expr {$index < $count - 1 ? "," : ""}]"
    }
    puts $file "  \]"
    puts $file "\}"
    close $file
}
