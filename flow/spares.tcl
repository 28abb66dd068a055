# Spare-cell islands for metal-only fixes, placed legally and fixed
source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/spares.tcl
source flow/settings/spare_plan.tcl
load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set prefix $::env(SPARE_PREFIX)
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)
set core [$block getCoreArea]

# Rows and SRAMs
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$row getOrient]]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# An island takes two rows of this width
set mix {}
set island_area 0.0
foreach {kind count} $::env(SPARE_MIX) {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    if {$master eq "NULL"} { error "spare kind $kind is not in the library" }
    lappend mix $kind $count $master
    set island_area [expr {$island_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set island_area [expr {$island_area + [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
set island_width [expr {$island_area / 2.72 / 2 + 2}]

# Nearest spot on a row that leaves room for the island
proc row_spot {x y} {
    set best {}
    set best_distance 1e12
    foreach row $::row_boxes {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < $::island_width} { continue }
        set spot_x [expr {min(max($x, $x0), $x1 - $::island_width)}]
        set distance [expr {abs($spot_x - $x) + abs($y0 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $spot_x $y0]
        }
    }
    return $best
}

# Islands beside each SRAM's pin edge, on the side that faces the middle of the core
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set islands {}
set index 0
foreach macro $macros {
    set box [$macro getBBox]
    set edge_y [expr {[$macro getOrient] eq "FS" ? [um [$box yMax]] - 20 : [um [$box yMin]] + 20}]
    if {[um [$box xMin]] + [um [$box xMax]] < 2 * $middle_x} {
        set x [expr {[um [$box xMax]] + $::env(MACRO_PLACE_HALO)}]
    } else {
        set x [expr {[um [$box xMin]] - $::env(MACRO_PLACE_HALO) - $island_width}]
    }
    lappend islands [list s$index {*}[row_spot $x $edge_y]]
    incr index
}

# Staggered grid over the core: rows one pitch apart, islands two pitches
# apart along a row, odd rows shifted by a pitch. Points on an SRAM are left
# to the islands beside it and to the filling below.
proc on_macro {x y} {
    foreach macro $::macros {
        set box [$macro getBBox]
        if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
            return 1
        }
    }
    return 0
}
# The grid's step is 5 um inside the pitch, so that snapping to the rows
# leaves no point of the plain grid just beyond it.
set step [expr {$pitch - 5.0}]
set grid 0
set row 0
for {set y [expr {$core_y0 + $step / 2.0}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
    set column 0
    for {set x [expr {$core_x0 + ($row % 2) * $step}]} {$x < $core_x1 + $step} {set x [expr {$x + 2 * $step}]} {
        set x_in [expr {min($x, $core_x1)}]
        if {![on_macro $x_in $y]} {
            lappend islands [list [format g%02d_%02d $column $row] {*}[row_spot [expr {$x_in - $island_width / 2}] $y]]
            incr grid
        }
        incr column
    }
    incr row
}

# Every other row sampled every 10 um, and each point's distance to its nearest island
set points {}
foreach row $row_boxes {
    lassign $row x0 y0 x1 y1
    if {int(round(($y0 - $core_y0) / 2.72)) % 2 != 0} { continue }
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 10}]} {
        lappend points $x [expr {($y0 + $y1) / 2}]
    }
}
proc nearest_all {} {
    set ::distances {}
    foreach {x y} $::points {
        set best 1e12
        foreach island $::islands {
            lassign $island name ix iy
            set distance [expr {abs($ix + $::island_width / 2 - $x) + abs($iy - $y)}]
            if {$distance < $best} { set best $distance }
        }
        lappend ::distances $best
    }
}
nearest_all

# Islands added where a row point is farther than a pitch from every island,
# which leaves the reach's margin for the spread of an island's cells
set extra 0
while {1} {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $pitch} { break }
    set x [lindex $points [expr {2 * $worst_index}]]
    set y [lindex $points [expr {2 * $worst_index + 1}]]

    # The island goes to the middle of the uncovered points round the
    # farthest one, pulled back until it still covers that point
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {px py} $points distance $distances {
        if {$distance > $pitch && abs($px - $x) + abs($py - $y) <= 2 * $pitch} {
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            incr count
        }
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set gap [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$gap > 0.8 * $pitch} {
        set share [expr {0.8 * $pitch / $gap}]
        set centre_x [expr {$x + $share * ($centre_x - $x)}]
        set centre_y [expr {$y + $share * ($centre_y - $y)}]
    }
    set spot [row_spot [expr {$centre_x - $island_width / 2}] $centre_y]
    lappend islands [list [format f%02d $extra] {*}$spot]
    incr extra
    set new_distances {}
    foreach {px py} $points distance $distances {
        set near [expr {abs([lindex $spot 0] + $island_width / 2 - $px) + abs([lindex $spot 1] - $py)}]
        lappend new_distances [expr {min($distance, $near)}]
    }
    set distances $new_distances
}
puts [format "spares: %d islands (%d beside SRAMs, %d on the grid, %d added), farthest row point %.0f um" \
    [llength $islands] [llength $macros] $grid $extra $worst]

# Cells of an island on two rows, inputs on the island's tie cell
proc create_island {name x y} {
    set stem $::prefix${name}_
    set high [odb::dbNet_create $::block ${stem}hi]
    set low [odb::dbNet_create $::block ${stem}lo]
    set tie [odb::dbInst_create $::block $::tie_master ${stem}tie]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach {kind count master} $::mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $::block $master ${stem}${kind}_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
                set net [expr {[$mterm getName] in $::env(SPARE_HIGH_PINS) ? $high : $low}]
                [$inst findITerm [$mterm getName]] connect $net
            }
            lappend cells $inst
        }
    }
    set offset {0 0}
    foreach inst $cells {
        set lane [expr {[lindex $offset 0] <= [lindex $offset 1] ? 0 : 1}]
        set lane_y [expr {$y + ($lane == 1 ? ($y + 2.72 <= $::core_y1 - 2.72 ? 2.72 : -2.72) : 0)}]
        $inst setLocation [dbu [expr {$x + [lindex $offset $lane]}]] [dbu $lane_y]
        $inst setPlacementStatus PLACED
        lset offset $lane [expr {[lindex $offset $lane] + [um [[$inst getMaster] getWidth]]}]
    }

    # Flip-flops stay free of dont-touch, which would stop the tree builder
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    return $cells
}

set island_cells {}
foreach island $islands {
    lassign $island name x y
    dict set island_cells $name [create_island $name $x $y]
}

# Legal places, then the reach measured from the cells where they landed:
# an island covers a point for every kind when the distance to its centre
# plus its cells' spread is within the reach. Islands go where it is not,
# until it is everywhere; then the spares are fixed.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
for {set round 0} {$round < 4} {incr round} {
    detailed_placement
    set centres {}
    dict for {name cells} $island_cells {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [um [$box xCenter]]}]
            set sum_y [expr {$sum_y + [um [$box yCenter]]}]
        }
        set centre_x [expr {$sum_x / [llength $cells]}]
        set centre_y [expr {$sum_y / [llength $cells]}]
        set spread 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            set spread [expr {max($spread, abs([um [$box xCenter]] - $centre_x) + abs([um [$box yCenter]] - $centre_y))}]
        }
        lappend centres [list $centre_x $centre_y $spread]
    }
    set worst 0.0
    set uncovered {}
    foreach {x y} $points {
        set best 1e12
        foreach centre $centres {
            lassign $centre cx cy spread
            set distance [expr {abs($cx - $x) + abs($cy - $y) + $spread}]
            if {$distance < $best} { set best $distance }
        }
        if {$best > $worst} { set worst $best }
        if {$best > $reach - 5} { lappend uncovered $x $y }
    }
    puts [format "spares: round %d, %d islands, farthest row point %.0f um with the spread" $round [dict size $island_cells] $worst]
    if {[llength $uncovered] == 0} { break }
    set added {}
    foreach {x y} $uncovered {
        set near 0
        foreach spot $added {
            if {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) < $pitch / 2} { set near 1 }
        }
        if {$near} { continue }
        set spot [row_spot [expr {$x - $island_width / 2}] $y]
        set name [format f%02d $extra]
        lappend islands [list $name {*}$spot]
        dict set island_cells $name [create_island $name {*}$spot]
        lappend added [list $x $y]
        incr extra
    }
}
if {$worst > $reach - 5} { error "spare islands leave a row point [format %.0f $worst] um from a spare" }
dict for {name cells} $island_cells {
    foreach inst $cells { $inst setPlacementStatus LOCKED }
}
set spares [expr {[dict size $island_cells] * ([llength [dict get $island_cells [lindex [dict keys $island_cells] 0]]] - 1)}]
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} { continue }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set spare_area [expr {[llength $islands] * $island_area}]
stage_report "spare_islands [llength $islands]" "spare_cells $spares" \
    [format "spare_area_um2 %.0f" $spare_area] \
    [format "spare_share_pct %.2f" [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]] \
    [format "spare_farthest_um %.0f" $worst]
save_stage
