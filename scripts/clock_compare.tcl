# clk arrival of each flip-flop clock pin on two extractions, from the clock
# report's sink listings (pin, arrival, x, y, kind)
#
# tclsh scripts/clock_compare.tcl LIMIT TABLE LABEL LISTING LABEL LISTING

lassign $argv limit table
set sources [lrange $argv 2 end]
if {[llength $sources] != 4 || ![string is double -strict $limit]} {
    error "usage: clock_compare.tcl LIMIT TABLE LABEL LISTING LABEL LISTING"
}

proc read_listing {path} {
    if {![file isfile $path]} { error "no file $path" }
    set file [open $path]
    set arrivals {}
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        lassign $line pin arrival x y kind
        if {[llength $line] != 5 || ![string is double -strict $arrival] || $kind ni {flop sram}} {
            close $file
            error "$path:$number: not a sink line"
        }
        if {$kind eq "flop"} { dict set arrivals $pin $arrival }
    }
    close $file
    if {[dict size $arrivals] == 0} { error "$path has no flip-flop sinks" }
    return $arrivals
}

lassign $sources reference reference_file other other_file
set first [read_listing $reference_file]
set second [read_listing $other_file]
foreach pin [dict keys $first] {
    if {![dict exists $second $pin]} { error "$pin is a sink in $reference_file only" }
}
foreach pin [dict keys $second] {
    if {![dict exists $first $pin]} { error "$pin is a sink in $other_file only" }
}

proc figures {label path arrivals} {
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    format "%-8s mean %.3f, %.3f to %.3f, skew %.3f ns (%s)" $label [expr {$sum / [llength $values]}] \
        $low $high [expr {$high - $low}] $path
}

set rows {}
set worst 0.0
set worst_pin ""
foreach pin [lsort [dict keys $first]] {
    set difference [expr {[dict get $second $pin] - [dict get $first $pin]}]
    if {abs($difference) > abs($worst) || $worst_pin eq ""} {
        set worst $difference
        set worst_pin $pin
    }
    lappend rows [format "%-72s %8.4f %8.4f %+8.4f" $pin [dict get $first $pin] [dict get $second $pin] $difference]
}
set differences [lmap row $rows { lindex $row 3 }]

set lines {}
lappend lines "clk at ss_100C_1v60, [dict size $first] flip-flop clock pins"
lappend lines [figures $reference $reference_file $first]
lappend lines [figures $other $other_file $second]
lappend lines [format "difference %s - %s: %+.4f to %+.4f ns" $other $reference \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
lappend lines [format "largest difference %+.4f ns at %s (limit %.3f)" $worst $worst_pin $limit]

set file [open $table w]
puts $file [join $lines \n]
puts $file [format "%-72s %8s %8s %8s" pin $reference $other difference]
puts $file [join $rows \n]
close $file
puts [join $lines \n]
if {abs($worst) > $limit} {
    puts stderr [format "FAIL clk arrivals differ by %+.4f ns at %s" $worst $worst_pin]
    exit 1
}
