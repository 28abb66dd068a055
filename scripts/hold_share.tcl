# Hold cells as a share of cell area in a routed DEF, against the 8% target.
# HOLD_LISTS names the lists that the hold repairs wrote; a line's first word
# is an instance name or a pattern.

set limit_pct 8.0

proc hold_share {} {
    source flow/settings/common.tcl
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $::env(MACRO_NAMES) {
        read_lef $::env(SRAM_VIEWS)/$macro.lef
    }
    # a top's hardened blocks
    if {[info exists ::env(EXTRA_LEFS)]} {
        foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
    }
    read_def $::env(CHECK_DEF)

    set patterns {}
    if {[llength $::env(HOLD_LISTS)] == 0} { error "no list of hold cells" }
    foreach list $::env(HOLD_LISTS) {
        set file [open $list]
        foreach line [split [read $file] \n] {
            if {[llength $line]} { lappend patterns [lindex $line 0] }
        }
        close $file
    }

    # Cell area as sign-off counts it: no macros, taps, decap or fill
    set block [ord::get_db_block]
    set names {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {__(decap|fill|tapvpwrvgnd)_[0-9]+$} $name]} { continue }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        dict set names [$inst getName] $area
    }
    set hold_area 0.0
    set count 0
    dict for {name area} $names {
        foreach pattern $patterns {
            if {$name eq $pattern || [string match $pattern $name]} {
                set hold_area [expr {$hold_area + $area}]
                incr count
                break
            }
        }
    }
    return [list $count [expr {100.0 * $hold_area / $cell_area}]]
}

if {[catch hold_share result]} {
    puts "FAIL hold share could not be measured: $result"
    exit 1
}
lassign $result count share
puts [format "hold_cells %d" $count]
puts [format "hold_share_pct %.2f" $share]
if {$share >= $limit_pct} {
    puts [format "FAIL hold cells take %.2f%% of cell area, limit %.1f%%" $share $limit_pct]
    exit 1
}
puts [format "PASS hold cells take %.2f%% of cell area, under %.1f%%" $share $limit_pct]
