# Trial top floorplan: the block at a fixed place in a ring of rows, and the
# top's pins facing the block's pins of the same names
source flow/top/common.tcl
source scripts/scan_swap.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_cell_list
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Outline from the block's size and the ring
set macro [block_instance]
set master [$macro getMaster]
set block_width [um [$master getWidth]]
set block_height [um [$master getHeight]]
set ring_x $::env(RING_X)
set ring_y $::env(RING_Y)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$block_width + 2.0 * $ring_x}]
set die_height [expr {$block_height + 2.0 * $ring_y}]
puts [format "block %.2f x %.2f um, die %.2f x %.2f um" $block_width $block_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks

# The block lies on the rows' and sites' grid, so rows and the grid's lines
# stay in step across it
place_macro -macro_name [$macro getName] -location [list $ring_x $ring_y] -orientation R0 -exact
$macro setPlacementStatus FIRM
set halo $::env(BLOCK_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)
odb::dbBlockage_create $block [dbu [expr {$ring_x - $halo}]] [dbu [expr {$ring_y - $halo}]] \
    [dbu [expr {$ring_x + $block_width + $halo}]] [dbu [expr {$ring_y + $block_height + $halo}]]

# Pins: each top port on the die edge facing the block pin of its name, at the
# same place along the edge and on the same layer, so that each bus runs
# straight through its stage
set placed {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set name [$mterm getName]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "block pin $name has no top port" }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {$ring_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$ring_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {[$box xMin] == 0} {
        set location [list 0 $y]
    } elseif {[$box xMax] == [$master getWidth]} {
        set location [list $die_width $y]
    } elseif {[$box yMin] == 0} {
        set location [list $x 0]
    } elseif {[$box yMax] == [$master getHeight]} {
        set location [list $x $die_height]
    } else {
        error "block pin $name is not on an edge"
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
}

# The top's own chains: inputs at the south edge's west end, outputs at its east end
set step 4.6
foreach chain {9 10} offset {30.36 39.56} {
    place_pin -pin_name scan_in\[$chain\] -layer $::env(IO_PLACER_V) -location [list $offset 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $::env(IO_PLACER_V) -location [list [expr {$die_width - $offset}] 0] -force_to_die_boundary
}

foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no place"
    }
}
puts "pins facing the block: [llength $placed]"

set tie [lindex [get_lib_cells */$::env(TIE_CELL)] 0]
set tie_library [get_name [get_property $tie library]]
foreach port {LO HI} {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$::env(TIE_CELL)/$port
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TIE_CELL)} {
        $inst setPlacementStatus NONE
    }
}

stage_report [format "die_um %.2f %.2f" $die_width $die_height]
save_stage
