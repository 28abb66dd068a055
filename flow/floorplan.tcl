# Floorplan: outline, rows, tracks, SRAM rows, keep-outs and pins
source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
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

# Cell and macro area by query; flops count at their scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} { set master $twin }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Core area at the target utilization. Taps cover a fixed share of the rows
# (one tap width in every two tap distances), so they are solved for here.
set site NULL
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { break }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $::env(TAPCELL_DISTANCE))}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set grown_cells [expr {$cell_area * (1.0 + $::env(CELL_GROWTH))}]
set core_area [expr {($grown_cells + $macro_area * (1.0 - $tap_share)) / ($target - $tap_share)}]

# Core width and height for a die of the given aspect: with margins m,
# (h + mb + mt) * aspect = w + ml + mr and w * h = core_area.
lassign $::env(CORE_MARGIN) margin_bottom margin_top margin_left margin_right
set margin_bottom [expr {ceil($margin_bottom / $row_height) * $row_height}]
set margin_top [expr {ceil($margin_top / $row_height) * $row_height}]
set margin_left [expr {ceil($margin_left / $site_width) * $site_width}]
set margin_right [expr {ceil($margin_right / $site_width) * $site_width}]
set aspect $::env(DIE_ASPECT)
set extra [expr {$aspect * ($margin_bottom + $margin_top) - $margin_left - $margin_right}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "core for %.0f%% of the grown cells: %.2f x %.2f um" $::env(CORE_UTILIZATION) $core_width $core_height]

# A held core keeps the die, the SRAM places and the pins of an earlier release
if {[info exists ::env(CORE_SIZE)]} {
    lassign $::env(CORE_SIZE) core_width core_height
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set planned [expr {100.0 * ($grown_cells + $macro_area * (1.0 - $tap_share)) / ($core_width * $core_height) + 100.0 * $tap_share}]
    puts [format "core held at %.2f x %.2f um: %.2f%% planned utilization" $core_width $core_height $planned]
}
set die_width [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]

puts [format "cells %.0f um2 (scan twins), macros %.0f um2, tap share %.4f" $cell_area $macro_area $tap_share]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
make_tracks

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# SRAMs by master and name pattern, west to east in each row
set north_row {
    sky130_sram_1kbyte_1rw1r_8x1024_8 *u_decimator*u_line_memory*u_macro
    sky130_sram_1kbyte_1rw1r_32x256_8 *u_statistics*u_bank0*u_macro
    sky130_sram_1kbyte_1rw1r_32x256_8 *u_statistics*u_bank1*u_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 *u_resampler_r*u_line_buffer*u_macro
}
set south_row {
    sky130_sram_2kbyte_1rw1r_32x512_8 *u_matcher*u_sad0*u_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 *u_matcher*u_sad1*u_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 *u_matcher*u_sad2*u_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 *u_resampler_l*u_line_buffer*u_macro
}

proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set row_macros {}
foreach row {north south} {
    set macros {}
    foreach {master pattern} [set ${row}_row] {
        lappend macros [find_macro $master $pattern]
    }
    dict set row_macros $row $macros
}
set all_macros [concat {*}[dict values $row_macros]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $all_macros} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# The read port (dout1) lies on each SRAM's north LEF edge and the write data
# on its south edge. The read edge faces the centre: R0 in the south row, MX
# (flipped) in the north row. The write edge faces the die edge, where the
# core margin is its channel.
set halo $::env(MACRO_PLACE_HALO)
set channel $::env(MACRO_PLACE_CHANNEL)
set edge_gap [expr {max($channel, $::env(ROW_MIN_WIDTH) + 2 * $halo)}]

proc snap {value step} { expr {round($value / $step) * $step} }

# South row: SAD0 at the west edge and LB_L at the east edge, with the space
# left shared out evenly between the two edge gaps and the three inner gaps.
set widths 0.0
foreach inst [dict get $row_macros south] {
    set widths [expr {$widths + [um [[$inst getMaster] getWidth]]}]
}
set south_gap [expr {($core_urx - $core_llx - $widths) / 5.0}]
if {$south_gap < $channel} {
    error [format "south row gap %.1f um is under the %s um channel" $south_gap $channel]
}
set x [expr {$core_llx + $south_gap}]
foreach inst [dict get $row_macros south] {
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $core_lly] -orientation R0 -exact
    set x [expr {$x + [um [$master getWidth]] + $south_gap}]
}

# North row: DEC, HIST0 and HIST1 packed from the west edge, LB_R at the
# east edge, and the register port's room between HIST1 and LB_R.
set north [dict get $row_macros north]
set x [expr {$core_llx + $edge_gap}]
foreach inst [lrange $north 0 2] {
    set master [$inst getMaster]
    set y [expr {$core_ury - [um [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation MX -exact
    set x [expr {$x + [um [$master getWidth]] + $::env(MACRO_NORTH_GAP)}]
}
set inst [lindex $north 3]
set master [$inst getMaster]
set packed_east [expr {$x - $::env(MACRO_NORTH_GAP)}]
set x [expr {$core_urx - $edge_gap - [um [$master getWidth]]}]
if {$x - $packed_east < 2 * $channel} {
    error [format "no room for the register port between HIST1 and LB_R (%.1f um)" [expr {$x - $packed_east}]]
}
set y [expr {$core_ury - [um [$master getHeight]]}]
place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation MX -exact

foreach inst $all_macros {
    $inst setPlacementStatus FIRM
}

# Keep-outs. A hard halo round each SRAM, and soft blockages over the
# channels in front of its pin edges and over the gaps between neighbours, so
# that global placement leaves room for the pin escapes while buffers and
# repair may still use it. Only the room of the register port between HIST1
# and LB_R stays open beyond the channels.
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc blockage {x1 y1 x2 y2 soft} {
    set x1 [expr {max($x1, $::core_llx)}]
    set y1 [expr {max($y1, $::core_lly)}]
    set x2 [expr {min($x2, $::core_urx)}]
    set y2 [expr {min($y2, $::core_ury)}]
    set blockage [odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    if {$soft} { $blockage setSoft }
    return $blockage
}

foreach inst $all_macros {
    lassign [box_of $inst] x1 y1 x2 y2
    blockage [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] 0
    blockage [expr {$x1 - $channel}] [expr {$y1 - $channel}] [expr {$x2 + $channel}] [expr {$y2 + $channel}] 1
}

set closed_gap [expr {3.0 * $channel}]
foreach row {north south} {
    set macros [dict get $row_macros $row]
    for {set index 1} {$index < [llength $macros]} {incr index} {
        lassign [box_of [lindex $macros [expr {$index - 1}]]] - west_y1 west_x2 west_y2
        lassign [box_of [lindex $macros $index]] east_x1 east_y1 - east_y2
        if {$east_x1 - $west_x2 <= $closed_gap} {
            blockage $west_x2 [expr {min($west_y1, $east_y1)}] $east_x1 [expr {max($west_y2, $east_y2)}] 1
        }
    }
}

# Rows under the SRAMs and their halos are cut, and pieces too narrow for a
# tap are dropped rather than left untapped.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Pins. The video buses are spread over the corridor part of their half of
# the west and east edges (left eye south, right eye north), the register
# port over the free stretch of the north edge between HIST1 and LB_R, and
# scan over the gaps of the south row.
proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach port [$::block getBTerms] {
            if {[string match $pattern [$port getName]]} { lappend matched [$port getName] }
        }
        if {$matched eq ""} { error "no port matches $pattern" }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}

# Places ports evenly along stretches {from to ...} of one edge
proc spread_pins {names edge stretches} {
    set total 0.0
    foreach {from to} $stretches { set total [expr {$total + $to - $from}] }
    set step [expr {$total / [llength $names]}]
    if {$edge in {left right}} {
        set layer $::env(IO_PLACER_H)
    } else {
        set layer $::env(IO_PLACER_V)
    }
    set die [$::block getDieArea]
    set offset [expr {$step / 2.0}]
    foreach name $names {
        set along $offset
        foreach {from to} $stretches {
            if {$along <= $to - $from} { break }
            set along [expr {$along - ($to - $from)}]
        }
        set position [expr {$from + $along}]
        switch $edge {
            left { set location [list [um [$die xMin]] $position] }
            right { set location [list [um [$die xMax]] $position] }
            bottom { set location [list $position [um [$die yMin]]] }
            top { set location [list $position [um [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set offset [expr {$offset + $step}]
    }
}

set south_top $core_lly
foreach inst [dict get $row_macros south] {
    set south_top [expr {max($south_top, [lindex [box_of $inst] 3])}]
}
set north_bottom $core_ury
foreach inst [dict get $row_macros north] {
    set north_bottom [expr {min($north_bottom, [lindex [box_of $inst] 1])}]
}
set corridor_low [expr {$south_top + $channel}]
set corridor_high [expr {$north_bottom - $channel}]
set middle [expr {($core_lly + $core_ury) / 2.0}]
set clock_room 20.0

spread_pins [ports {clk rst_n}] left [list [expr {$middle - $clock_room}] [expr {$middle + $clock_room}]]
foreach {eye from to} [list l $corridor_low [expr {$middle - $clock_room}] r [expr {$middle + $clock_room}] $corridor_high] {
    set bus [ports [list vin_${eye}_y* vin_${eye}_c* vin_${eye}_de vin_${eye}_h vin_${eye}_v vin_${eye}_f]]
    spread_pins $bus left [list $from $to]
    set bus [ports [list vout_${eye}_y* vout_${eye}_c* vout_${eye}_de vout_${eye}_h vout_${eye}_v vout_${eye}_f]]
    spread_pins $bus right [list $from $to]
}

lassign [box_of [lindex $north 2]] - - hist_east -
lassign [box_of [lindex $north 3]] lb_west - - -
spread_pins [ports {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] top \
    [list [expr {$hist_east + $channel}] [expr {$lb_west - $channel}]]

set gaps {}
set west $core_llx
foreach inst [dict get $row_macros south] {
    lassign [box_of $inst] x1 - x2 -
    lappend gaps [expr {$west + $halo}] [expr {$x1 - $halo}]
    set west $x2
}
lappend gaps [expr {$west + $halo}] [expr {$core_urx - $halo}]

# Each chain's input and output side by side, chain 0 westmost like its flops
set scan_pins [ports {scan_en scan_mode}]
foreach input [ports scan_in*] output [ports scan_out*] {
    lappend scan_pins $input $output
}
spread_pins $scan_pins bottom $gaps

foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no place"
    }
}

# Each constant input gets its own tie cell. Timing-driven placement would
# otherwise grow buffer and inverter trees behind a shared tie, whose slow
# edges sign-off counts against the slew limit.
set tie [lindex [get_lib_cells */$::env(TIE_CELL)] 0]
set tie_library [get_name [get_property $tie library]]
foreach port {LO HI} {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$::env(TIE_CELL)/$port
}

# The new ties stand at their loads, some of them SRAM pins off the rows;
# global placement places them with the other cells.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TIE_CELL)} {
        $inst setPlacementStatus NONE
    }
}

stage_report \
    [format "core_um %.2f %.2f" $core_width $core_height] \
    [format "die_um %.2f %.2f" $die_width $die_height] \
    [format "cell_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area]
save_stage
