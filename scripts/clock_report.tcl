# Insertion delay, skew, buffers and power of the clk tree, at ss, from a stage's DEF
#
# CLOCK_DEF    the stage's DEF
# CLOCK_SPEF   extracted ss parasitics; without it the placement estimate
# CLOCK_POWER  optional: power/instances.tsv of a sign-off power run on the same layout
# CLOCK_REPORT where the figures go

source flow/common.tcl
set ::env(CORNERS) ss

read_physical
read_libraries
read_def $::env(CLOCK_DEF)
read_cell_list
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file isfile $::env(CLOCK_SPEF)]} { error "no file $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]

# The clk network from the port
source scripts/clock_network.tcl
set network [clock_network]
foreach key {buffers loads gates sinks group_of} { set $key [dict get $network $key] }
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    check_annotated [dict get $network nets] $::env(CLOCK_SPEF)
}

proc spread {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Sink listing: pin, arrival, location (um) and kind
set all {}
set by_group {}
set macro_pins {}
set flop_pins {}
set listing ""
if {[info exists ::env(CLOCK_SINKS)]} { set listing [open $::env(CLOCK_SINKS) w] }
foreach pin $sinks {
    set value [clock_arrival $pin]
    set kind [expr {[is_macro_pin $pin] ? "sram" : "flop"}]
    if {$listing ne ""} {
        set inst [[$block findInst [file dirname $pin]] getLocation]
        puts $listing [format "%s %.4f %.1f %.1f %s" $pin $value [expr {[lindex $inst 0] / 1000.0}] [expr {[lindex $inst 1] / 1000.0}] $kind]
    }
    lappend all $value
    dict lappend by_group [dict get $group_of $pin] $value
    if {$kind eq "sram"} { lappend macro_pins $value } else { lappend flop_pins $value }
}

if {$listing ne ""} { close $listing }

set lines {}
lappend lines "clk tree at ss_100C_1v60, $parasitics, from [file tail $::env(CLOCK_DEF)]"
lassign [spread $all] mean low high
lappend lines [format "sinks %d (%d SRAM clock pins)" [llength $all] [llength $macro_pins]]
lappend lines [format "insertion_mean_ns %.3f" $mean]
lappend lines [format "insertion_min_ns %.3f" $low]
lappend lines [format "insertion_max_ns %.3f" $high]
lappend lines [format "skew_ns %.3f" [expr {$high - $low}]]
lassign [spread $macro_pins] macro_mean macro_low macro_high
lappend lines [format "sram_clock_pins_ns %.3f to %.3f" $macro_low $macro_high]
lassign [spread $flop_pins] flop_mean flop_low flop_high
lappend lines [format "flip_flops %d: mean %.3f, %.3f to %.3f, skew %.3f ns" [llength $flop_pins] \
    $flop_mean $flop_low $flop_high [expr {$flop_high - $flop_low}]]

set masters {}
foreach inst $buffers { dict incr masters [[$inst getMaster] getName] }
lappend lines "buffers [llength $buffers] ([llength [dict get $network gated]] behind the clock gates)"
lappend lines "antenna load cells [llength $loads]"
foreach master [lsort [dict keys $masters]] {
    lappend lines "  $master [dict get $masters $master]"
}

set trunk {}
foreach inst $buffers {
    if {[string match clk_trunk* [$inst getName]]} {
        lappend trunk [list [$inst getName] [clock_arrival [$inst getName]/A]]
    }
}
if {[info exists ::env(CLOCK_TRUNK)]} {
    foreach entry [lsort -real -index 1 $trunk] {
        lappend lines [format "  trunk %-40s %.3f" {*}$entry]
    }
}
lappend lines "gated groups: gate, sinks, mean, min, max, skew (ns)"
foreach group [lsort [dict keys $by_group]] {
    lassign [spread [dict get $by_group $group]] group_mean group_low group_high
    set label [expr {$group eq "" ? "(ungated)" : $group}]
    lappend lines [format "  %-52s %5d %.3f %.3f %.3f %.3f" $label [llength [dict get $by_group $group]] \
        $group_mean $group_low $group_high [expr {$group_high - $group_low}]]
}

# Clock network power: buffers and gates, against the whole block
if {[info exists ::env(CLOCK_POWER)] && $::env(CLOCK_POWER) ne ""} {
    set names {}
    foreach inst [concat $buffers $gates] { dict set names [$inst getName] 1 }
    set file [open $::env(CLOCK_POWER)]
    gets $file header
    if {[lindex [split $header \t] end] ne "total_w"} { error "unexpected header in $::env(CLOCK_POWER)" }
    set tree 0.0
    set found 0
    set seen {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        set power [lindex $fields end]
        if {[dict exists $names [lindex $fields 0]]} {
            dict set seen [lindex $fields 0] 1
            set tree [expr {$tree + $power}]
            incr found
        }
    }
    close $file
    if {$found != [dict size $names]} {
        set absent [lmap name [dict keys $names] { expr {[dict exists $seen $name] ? [continue] : $name} }]
        error "[llength $absent] clock cells missing from $::env(CLOCK_POWER), such as [lindex $absent 0]"
    }
    # The block's power from the run's own report, which adds the SRAMs' power
    set report [file join [file dirname [file dirname $::env(CLOCK_POWER)]] report.json]
    set file [open $report]
    set json [read $file]
    close $file
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $json -> block]} { error "no power_mw in $report" }
    lappend lines [format "clock_network_power_mw %.3f of %.2f (%.1f%%)" [expr {$tree * 1000}] $block \
        [expr {100.0 * $tree * 1000 / $block}]]
}

set text [join $lines \n]
puts $text
set file [open $::env(CLOCK_REPORT) w]
puts $file $text
close $file
