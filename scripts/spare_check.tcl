# Spare cells of a placed or routed DEF against the spare settings and plan.
# Exits 1 on any miss, and on any error, so that a check that cannot run fails.

set failures 0
set results {}
set table {}
set library sky130_fd_sc_hd__
set sample_step 10.0

proc judge {name ok detail} {
    regsub {: $} $detail {} detail
    if {$ok} {
        lappend ::results "PASS $name: $detail"
    } else {
        lappend ::results "FAIL $name: $detail"
        incr ::failures
    }
}

proc listing {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
    return [join $shown ", "]
}

proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Largest distance along one sample line from its points to the nearest
# spare. For Manhattan distance the nearest spare west of x is the one with
# the least |y - sy| - sx, and east of x the least |y - sy| + sx, so two
# sweeps over the points and the spares, both sorted by x, are enough.
proc line_worst {xs y spares} {
    set far 1e18
    set count [llength $spares]
    set west {}
    set best $far
    set j 0
    foreach x $xs {
        while {$j < $count} {
            lassign [lindex $spares $j] sx sy
            if {$sx > $x} { break }
            set best [expr {min($best, abs($y - $sy) - $sx)}]
            incr j
        }
        lappend west [expr {$x + $best}]
    }
    set worst -1.0
    set worst_x 0
    set best $far
    set j [expr {$count - 1}]
    set k [expr {[llength $xs] - 1}]
    foreach x [lreverse $xs] {
        while {$j >= 0} {
            lassign [lindex $spares $j] sx sy
            if {$sx < $x} { break }
            set best [expr {min($best, abs($y - $sy) + $sx)}]
            incr j -1
        }
        set distance [expr {min([lindex $west $k], $best - $x)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_x $x
        }
        incr k -1
    }
    return [list $worst $worst_x]
}

# A point on a row and off every SRAM
proc in_band {x y} {
    foreach box $::row_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            foreach macro $::macro_boxes {
                lassign $macro m1 n1 m2 n2
                if {$x > $m1 && $x < $m2 && $y > $n1 && $y < $n2} { return 0 }
            }
            return 1
        }
    }
    return 0
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Pins and ports that drive a net
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] in {OUTPUT INOUT}} { lappend found [list [$iterm getInst] [$mterm getName]] }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {INPUT INOUT}} { lappend found [list port [$port getName]] }
    }
    return $found
}

proc check_spares {} {
    source flow/settings/common.tcl
    set settings [environment SPARE_SETTINGS flow/settings/spares.tcl]
    set plan [environment SPARE_PLAN flow/settings/spare_plan.tcl]
    foreach file [list $::env(CHECK_DEF) $settings $plan] {
        if {![file readable $file]} { error "$file is missing" }
    }
    source $settings
    source $plan
    set prefix $::env(SPARE_PREFIX)
    set mix $::env(SPARE_MIX)
    set reach $::env(SPARE_REACH)
    if {$prefix eq ""} { error "SPARE_PREFIX is empty" }
    if {![string is double -strict $reach] || $reach <= 0} { error "SPARE_REACH '$reach' is not a distance" }
    if {[llength $mix] == 0 || [llength $mix] % 2} { error "SPARE_MIX '$mix' is not a list of kinds and counts" }
    dict for {kind count} $mix {
        if {![string is integer -strict $count] || $count < 1} { error "SPARE_MIX gives $kind the count '$count'" }
    }
    if {[dict size $mix] * 2 != [llength $mix]} { error "SPARE_MIX names a kind twice" }

    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $::env(MACRO_NAMES) {
        read_lef $::env(SRAM_VIEWS)/$macro.lef
    }
    read_def $::env(CHECK_DEF)

    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    dict for {kind count} $mix {
        if {[$db findMaster $::library$kind] eq "NULL"} { error "SPARE_MIX kind $kind is not in the cell library" }
    }
    puts "spare check of $::env(CHECK_DEF)"

    # Spares by island and kind
    set islands {}
    set ties {}
    set spares {}
    set unread {}
    set unknown {}
    set macros {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} { lappend macros [$inst getBBox] }
        if {[string first $prefix $name] != 0} { continue }
        set rest [string range $name [string length $prefix] end]
        if {![regexp {^(g([0-9]{2})_([0-9]{2})|s[0-9]+|f[0-9]+)_(.+)$} $rest -> place column row item]} {
            lappend unread $name
            continue
        }
        set island $prefix${place}_
        if {![dict exists $islands $island]} {
            switch [string index $place 0] {
                g { dict set islands $island [list grid [scan $column %d] [scan $row %d]] }
                s { dict set islands $island sram }
                f { dict set islands $island added }
            }
        }
        set cell [$master getName]
        if {$item eq "tie"} {
            if {$cell ne "${::library}conb_1" || [dict exists $ties $island]} {
                lappend unknown "$name ($cell)"
            } else {
                dict set ties $island $inst
            }
        } elseif {[regexp {^(.+)_[0-9]+$} $item -> kind]} {
            if {$cell ne "$::library$kind" || ![dict exists $mix $kind]} {
                lappend unknown "$name ($cell)"
            } else {
                lappend spares [list $inst $island $kind]
            }
        } else {
            lappend unread $name
        }
    }
    judge names [expr {[llength $unread] == 0}] "[llength $unread] spare names not in the island convention: [listing $unread]"
    judge kinds [expr {[llength $unknown] == 0}] "[llength $unknown] spares of a kind outside SPARE_MIX, or whose cell differs from the name: [listing $unknown]"
    judge spares [expr {[llength $spares] > 0}] "[llength $spares] spares and [dict size $ties] ties in [dict size $islands] islands"

    # Spares that a metal-only fix has taken, one name a line in SPARE_USED
    set used {}
    set used_file [environment SPARE_USED ""]
    if {$used_file ne ""} {
        if {![file readable $used_file]} { error "$used_file is missing" }
        set file [open $used_file]
        foreach line [split [read $file] \n] {
            set line [string trim $line]
            if {$line ne ""} { dict set used $line 1 }
        }
        close $file
        if {[dict size $used] == 0} { error "$used_file names no spare" }
    }
    set known [lmap entry $spares { [lindex $entry 0] getName }]
    set strange [lmap name [dict keys $used] { expr {$name in $known ? [continue] : $name} }]

    # Mix of each island
    set counts {}
    foreach entry $spares {
        lassign $entry inst island kind
        dict incr counts $island,$kind
    }
    set short {}
    set over {}
    set tieless {}
    set regions {grid 0 sram 0 added 0}
    dict for {island place} $islands {
        dict incr regions [lindex $place 0]
        if {![dict exists $ties $island]} { lappend tieless $island }
        dict for {kind want} $mix {
            set have [expr {[dict exists $counts $island,$kind] ? [dict get $counts $island,$kind] : 0}]
            if {$have < $want} { lappend short "$island$kind $have of $want" }
            if {$have > $want} { lappend over "$island$kind $have of $want" }
        }
    }
    judge mix [expr {[llength $short] == 0 && [llength $over] == 0}] \
        "[dict size $islands] islands, [llength $short] kinds short, [llength $over] over: [listing [concat $short $over]]"
    judge ties [expr {[llength $tieless] == 0}] "[llength $tieless] islands without their conb_1 tie: [listing $tieless]"

    # Rows of the logic band, with the SRAMs cut out
    set row_boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $row_boxes] == 0} { error "the DEF has no rows" }
    set ::row_boxes $row_boxes
    set ::macro_boxes [lmap box $macros { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]

    # Grid holes
    # The grid may stagger its rows, and it leaves out a point that falls on
    # an SRAM. Column and row lines are fitted to the grid islands by
    # medians, with an offset for odd rows, and a missing island is a hole
    # when the rows hold its estimated centre and every point a quarter pitch
    # from it. Islands near a keep-out are moved to the nearest row, so a
    # point close to one is not taken for a hole.
    set centres {}
    foreach entry $spares {
        lassign $entry inst island kind
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
        set box [$inst getBBox]
        dict lappend centres $island [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set grid_islands {}
    dict for {island place} $islands {
        if {[lindex $place 0] ne "grid" || ![dict exists $centres $island]} { continue }
        set points [dict get $centres $island]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
        lappend grid_islands [list {*}[lrange $place 1 2] $x $y]
    }
    set holes {}
    if {[llength $grid_islands]} {
        set steps {}
        set row_ys {}
        foreach row [lsort -unique [lmap entry $grid_islands { lindex $entry 1 }]] {
            set members [lsort -integer -index 0 [lsearch -all -inline -index 1 $grid_islands $row]]
            foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
                lappend steps [expr {([lindex $b 2] - [lindex $a 2]) / ([lindex $b 0] - [lindex $a 0])}]
            }
            dict set row_ys $row [median [lmap entry $members { lindex $entry 3 }]]
        }
        set pitch_x [expr {[llength $steps] ? [median $steps] : 0.0}]
        foreach parity {0 1} {
            set offsets {}
            foreach entry $grid_islands {
                lassign $entry column row x
                if {$row % 2 == $parity} { lappend offsets [expr {$x - $pitch_x * $column}] }
            }
            if {[llength $offsets]} { set origin_x($parity) [median $offsets] }
        }
        if {![info exists origin_x(0)]} { set origin_x(0) $origin_x(1) }
        if {![info exists origin_x(1)]} { set origin_x(1) $origin_x(0) }
        set rows [dict keys $row_ys]
        set steps {}
        foreach a [lrange $rows 0 end-1] b [lrange $rows 1 end] {
            lappend steps [expr {([dict get $row_ys $b] - [dict get $row_ys $a]) / ($b - $a)}]
        }
        set pitch_y [expr {[llength $steps] ? [median $steps] : 0.0}]
        set origin_y [median [lmap row $rows { expr {[dict get $row_ys $row] - $pitch_y * $row} }]]

        set columns [lmap entry $grid_islands { lindex $entry 0 }]
        set column_range [list [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::max {*}$columns]]
        set row_range [list [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows]]
        set dx [expr {abs($pitch_x) / 4.0}]
        set dy [expr {abs($pitch_y) / 4.0}]
        for {set r [lindex $row_range 0]} {$r <= [lindex $row_range 1]} {incr r} {
            for {set c [lindex $column_range 0]} {$c <= [lindex $column_range 1]} {incr c} {
                set island [format "%sg%02d_%02d_" $prefix $c $r]
                if {[dict exists $islands $island]} { continue }
                set x [expr {$origin_x([expr {$r % 2}]) + $pitch_x * $c}]
                set y [expr {$origin_y + $pitch_y * $r}]
                set inside 1
                foreach {ox oy} [list 0 0 $dx 0 -$dx 0 0 $dy 0 -$dy] {
                    if {![in_band [expr {$x + $ox}] [expr {$y + $oy}]]} { set inside 0 }
                }
                if {$inside} {
                    lappend holes [format "%s at (%.1f, %.1f)" $island [expr {$x / $dbu}] [expr {$y / $dbu}]]
                }
            }
        }
        set grid_text [format "columns %02d to %02d, rows %02d to %02d, pitch %.1f by %.1f um" \
            {*}$column_range {*}$row_range [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
    } else {
        set grid_text "no grid"
    }
    judge grid [expr {[llength $grid_islands] > 0 && [llength $holes] == 0}] \
        "[dict get $regions grid] grid islands ($grid_text), [llength $holes] cells on the rows without one: [listing $holes]"

    # Sample lines: each row's middle, at most sample_step apart along it
    set step [expr {round($::sample_step * $dbu)}]
    set lines {}
    foreach box $row_boxes {
        lassign $box x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        set xs {}
        for {set x $x1} {$x < $x2} {incr x $step} { lappend xs $x }
        lappend xs $x2
        foreach macro $::macro_boxes {
            lassign $macro m1 n1 m2 n2
            if {$y > $n1 && $y < $n2 && $x2 > $m1 && $x1 < $m2} {
                set kept {}
                foreach x $xs {
                    if {$x <= $m1 || $x >= $m2} { lappend kept $x }
                }
                set xs $kept
            }
        }
        dict lappend lines $y {*}$xs
    }

    # Reach of each kind, over all spares as placed and over those a fix left
    # free. The base layers are judged on the first; the second is reported,
    # since a used spare leaves a wider gap for the next fix.
    foreach set {all free} {
        set positions {}
        foreach entry $spares {
            lassign $entry inst island kind
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
            if {$set eq "free" && [dict exists $used [$inst getName]]} { continue }
            set box [$inst getBBox]
            dict lappend positions $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set far {}
        set reaches {}
        set worst_kind ""
        set worst -1.0
        dict for {kind want} $mix {
            if {![dict exists $positions $kind]} {
                lappend far "$kind (none)"
                dict set reaches $kind {}
                continue
            }
            set sorted [lsort -integer -index 0 [dict get $positions $kind]]
            set kind_worst -1.0
            dict for {y xs} $lines {
                lassign [line_worst [lsort -integer -unique $xs] $y $sorted] distance x
                if {$distance > $kind_worst} {
                    set kind_worst $distance
                    set point [list $x $y]
                }
            }
            set kind_worst [expr {$kind_worst / double($dbu)}]
            dict set reaches $kind [list $kind_worst [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
            if {$kind_worst > $reach} { lappend far [format "%s %.1f um" $kind $kind_worst] }
            if {$kind_worst > $worst} {
                set worst $kind_worst
                set worst_kind $kind
            }
        }
        if {$worst_kind eq ""} {
            set text "no kind has a spare"
        } else {
            set text [format "farthest row point from a spare of its kind %.1f um (%s)" $worst $worst_kind]
        }
        set text [format "%s, limit %s um, rows sampled every %.0f um: %s" $text $reach $::sample_step [listing $far]]
        if {$set eq "all"} {
            judge reach [expr {[llength $far] == 0}] $text
            set reaches_all $reaches
        } elseif {[dict size $used]} {
            lappend ::results "NOTE reach of the spares left: $text"
        }
    }

    # Connections of each spare
    set off_tie {}
    set floating {}
    set clocked {}
    set resets {}
    set scan {}
    set driving {}
    set supplies {}
    set unplaced {}
    set idle {}
    foreach entry $spares {
        lassign $entry inst island kind
        set name [$inst getName]
        set tie [expr {[dict exists $ties $island] ? [dict get $ties $island] : "NULL"}]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced $name }
        if {[dict exists $used $name]} {
            # in use: every input driven by one source, the output loaded
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} { continue }
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                        lappend idle "$name/[$mterm getName] without a load"
                    }
                } elseif {$net eq "NULL" || [llength [drivers $net]] != 1} {
                    lappend idle "$name/[$mterm getName] not driven by one source"
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            set type [$mterm getSigType]
            set net [$iterm getNet]
            if {$type in {POWER GROUND}} {
                set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                if {$net eq "NULL" || [$net getName] ne $want} { lappend supplies $name/$pin }
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend driving "$name/$pin on [$net getName]"
                }
                continue
            }
            set level ""
            if {$net eq "NULL"} {
                lappend floating $name/$pin
            } else {
                set sources [drivers $net]
                lassign [lindex $sources 0] source level
                if {[llength $sources] != 1 || $tie eq "NULL" || $source ne $tie} {
                    set level ""
                    lappend off_tie "$name/$pin on [$net getName]"
                }
            }
            if {$pin eq "CLK" || $type eq "CLOCK"} {
                if {$level eq "" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} { lappend clocked $name/$pin }
            }
            if {$pin in {RESET_B SET_B} && $level ne "HI"} { lappend resets "$name/$pin [expr {$level eq "" ? "untied" : $level}]" }
            if {($pin eq "SCE" && $level ne "LO") || ($pin eq "SCD" && $level eq "")} { lappend scan $name/$pin }
        }
    }

    # Tie nets reach only their own island
    set strays {}
    set misnamed {}
    dict for {island tie} $ties {
        foreach pin {HI LO} {
            set net [[$tie findITerm $pin] getNet]
            if {$net eq "NULL"} { continue }
            if {[$net getName] ne "$island[string tolower $pin]"} { lappend misnamed "$island $pin on [$net getName]" }
            foreach iterm [$net getITerms] {
                set load [[$iterm getInst] getName]
                if {[$iterm getInst] ne $tie && [string first $island $load] != 0} { lappend strays "$island $pin to $load" }
            }
            if {[llength [$net getBTerms]]} { lappend strays "$island $pin to a port" }
        }
    }

    if {[dict size $used]} {
        judge used [expr {[llength $strange] == 0 && [llength $idle] == 0}] \
            "[dict size $used] spares in use ([listing [dict keys $used]]), [llength $strange] of them not spares, [llength $idle] pins unused or undriven: [listing [concat $strange $idle]]"
    }
    judge inputs [expr {[llength $off_tie] == 0 && [llength $floating] == 0}] \
        "[llength $floating] spare inputs floating, [llength $off_tie] not driven by their island's tie alone: [listing [concat $floating $off_tie]]"
    judge clocks [expr {[llength $clocked] == 0}] "[llength $clocked] spare clock pins not tied: [listing $clocked]"
    judge resets [expr {[llength $resets] == 0}] "[llength $resets] reset and set pins not tied high: [listing $resets]"
    judge scan [expr {[llength $scan] == 0}] "[llength $scan] scan pins in use: [listing $scan]"
    judge outputs [expr {[llength $driving] == 0}] "[llength $driving] spare outputs with a load: [listing $driving]"
    judge tie_nets [expr {[llength $strays] == 0 && [llength $misnamed] == 0}] \
        "[llength $strays] tie loads outside their island, [llength $misnamed] tie nets misnamed: [listing [concat $strays $misnamed]]"
    judge supplies [expr {[llength $supplies] == 0}] "[llength $supplies] spare supply pins off VDD and VSS: [listing $supplies]"
    judge placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] spares unplaced: [listing $unplaced]"

    # Table
    set by_region {}
    foreach entry $spares {
        lassign $entry inst island kind
        dict incr by_region $kind,[lindex [dict get $islands $island] 0]
    }
    lappend ::table [format "islands: %d on the grid, %d beside SRAMs, %d added" {*}[dict values $regions]]
    if {[dict size $used]} {
        lappend ::table "in use by a fix: [join [dict keys $used] {, }]"
    }
    set heading [format "%12s  %-16s" "farthest um" "at x, y um"]
    if {[dict size $used]} { append heading [format "%12s  %-16s" "left, um" "at x, y um"] }
    lappend ::table [format "%-10s %5s %5s %5s %5s %6s %s" kind each grid sram added total $heading]
    dict for {kind want} $mix {
        set found {}
        set total 0
        foreach region [dict keys $regions] {
            set count [expr {[dict exists $by_region $kind,$region] ? [dict get $by_region $kind,$region] : 0}]
            lappend found $count
            incr total $count
        }
        set columns [format "%5d %5d %5d %5d %6d" $want {*}$found $total]
        set where ""
        foreach source [expr {[dict size $used] ? [list $reaches_all $reaches] : [list $reaches_all]}] {
            set found [dict get $source $kind]
            if {[llength $found]} {
                append where [format "%12.1f  %-16s" {*}[lrange $found 0 0] [format "%.1f, %.1f" {*}[lrange $found 1 2]]]
            } else {
                append where [format "%12s  %-16s" none ""]
            }
        }
        lappend ::table [format "%-10s %s %s" $kind $columns $where]
    }
}

if {[catch check_spares message]} {
    puts [join [concat $table $results] \n]
    puts "FAIL check could not run: $message"
    puts "FAIL spare check"
    exit 1
}
puts [join [concat $table $results] \n]
if {$failures} {
    puts "FAIL spare check: $failures failed"
    exit 1
}
puts "PASS spare check"
