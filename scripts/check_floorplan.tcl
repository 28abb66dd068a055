# Floorplan and scan check of a placed or routed DEF against the
# specification's targets and the flow's settings. Exits 1 on any miss, and
# on any error, so that a check that cannot run fails.

set failures 0
set results {}

proc judge {name ok detail} {
    if {$ok} {
        lappend ::results "PASS $name: $detail"
    } else {
        lappend ::results "FAIL $name: $detail"
        incr ::failures
    }
}

# The specification's targets
set target_utilization 45.0
set utilization_tolerance 2.0
set target_aspect 2.0
set aspect_tolerance 0.1
set least_channel 40.0
set least_row 14.0
set chain_count 9
set balance_limit_pct 5.0
set top_signal_layer met4

proc check_design {} {
    source flow/settings/common.tcl
    source flow/settings/floorplan.tcl
    source flow/settings/place.tcl
    source flow/settings/route.tcl
    source flow/settings/spares.tcl

    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach macro $::env(MACRO_NAMES) {
        read_lef $::env(SRAM_VIEWS)/$macro.lef
    }
    read_def $::env(CHECK_DEF)

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set um [expr {1.0 / $dbu}]

    # Settings against the targets
    judge settings_utilization [expr {$::env(CORE_UTILIZATION) == $::target_utilization}] \
        "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
    judge settings_channel [expr {$::env(MACRO_PLACE_CHANNEL) >= $::least_channel}] \
        "MACRO_PLACE_CHANNEL $::env(MACRO_PLACE_CHANNEL)"
    judge settings_rows [expr {$::env(ROW_MIN_WIDTH) >= $::least_row}] "ROW_MIN_WIDTH $::env(ROW_MIN_WIDTH)"
    judge settings_layers [expr {$::env(MAX_ROUTING_LAYER) eq $::top_signal_layer && $::env(MIN_CLK_ROUTING_LAYER) ne "met5"}] \
        "signals up to $::env(MAX_ROUTING_LAYER), clocks from $::env(MIN_CLK_ROUTING_LAYER)"
    judge settings_chains [expr {$::env(SCAN_CHAIN_COUNT) == $::chain_count && $::env(SCAN_BALANCE_PCT) <= $::balance_limit_pct}] \
        "SCAN_CHAIN_COUNT $::env(SCAN_CHAIN_COUNT), balance $::env(SCAN_BALANCE_PCT)%"

    # Utilization: cells, taps and macros over the core
    set used 0.0
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match *__decap_* $name] || [string match *__fill_* $name]} { continue }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $used / $core_area}]
    judge utilization [expr {abs($utilization - $::target_utilization) <= $::utilization_tolerance}] \
        [format "%.2f%% (target %.0f +-%.0f)" $utilization $::target_utilization $::utilization_tolerance]

    # Supplies: every cell's supply pins on VDD or VSS
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} { continue }
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} { incr floating }
        }
    }
    judge supplies [expr {$floating == 0}] "$floating supply pins off VDD and VSS"

    # Outline
    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge outline [expr {abs($aspect - $::target_aspect) <= $::aspect_tolerance}] \
        [format "die %.1f x %.1f um, %.3f:1, long side west-east" [expr {[$die dx] * $um}] [expr {[$die dy] * $um}] $aspect]

    # Macro rows and order
    set expected {
        north {*u_decimator*u_line_memory* *u_statistics*u_bank0* *u_statistics*u_bank1* *u_resampler_r*u_line_buffer*}
        south {*u_matcher*u_sad0* *u_matcher*u_sad1* *u_matcher*u_sad2* *u_resampler_l*u_line_buffer*}
    }
    judge macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    dict for {row patterns} $expected {
        set placed {}
        foreach pattern $patterns {
            set found {}
            foreach inst $macros {
                if {[string match $pattern [$inst getName]]} { lappend found $inst }
            }
            if {[llength $found] != 1} {
                judge macro_$row 0 "[llength $found] SRAMs match $pattern"
                continue
            }
            lappend placed [lindex $found 0]
        }
        if {[llength $placed] != 4} { continue }
        set xs [lmap inst $placed { [$inst getBBox] xMin }]
        judge macro_order_$row [expr {$xs eq [lsort -integer $xs]}] "west to east: [lmap inst $placed { [$inst getMaster] getName }]"
        set flush 1
        foreach inst $placed {
            set box [$inst getBBox]
            if {$row eq "north" && [$box yMax] != [$core yMax]} { set flush 0 }
            if {$row eq "south" && [$box yMin] != [$core yMin]} { set flush 0 }
        }
        judge macro_flush_$row $flush "every SRAM on the $row core edge"

        # Legal: inside the core, on the manufacturing grid, fixed
        set grid [[$block getTech] getManufacturingGrid]
        set legal 1
        foreach inst $placed {
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} { set legal 0 }
            if {[$box xMin] % $grid || [$box yMin] % $grid} { set legal 0 }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set legal 0 }
        }
        judge macro_legal_$row $legal "inside the core, on the grid and fixed"

        # Gaps between neighbours
        set least_gap 1e9
        for {set k 1} {$k < 4} {incr k} {
            set east [[[lindex $placed $k] getBBox] xMin]
            set west [[[lindex $placed [expr {$k - 1}]] getBBox] xMax]
            set gap [expr {$east - $west}]
            set least_gap [expr {min($least_gap, $gap * $um)}]
        }
        judge macro_gaps_$row [expr {$least_gap >= $::least_channel}] [format "least gap %.1f um" $least_gap]

        # Orientation: the read port (dout1) faces the core's centre
        foreach inst $placed {
            set box [$inst getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[string match dout1* [[$iterm getMTerm] getName]]} {
                    set pin [$iterm getBBox]
                    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
                    incr count
                }
            }
            set faces [expr {$count > 0 && (($sum / $count) - $middle) * ($centre_y - $middle) > 0}]
            judge orientation [expr {$faces}] "[$inst getName] [$inst getOrient], read pins toward the centre"
        }
    }

    # Keep-outs: a hard halo and a soft channel round each SRAM, and the die
    # margin as the channel of the outer pin edge
    set hard {}
    set soft {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$blockage isSoft]} { lappend soft $entry } else { lappend hard $entry }
    }
    set halo_dbu [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
    set channel_dbu [expr {round($::least_channel * $dbu)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        set covered 0
        foreach entry $hard {
            lassign $entry bx1 by1 bx2 by2
            if {$bx1 <= max($x1 - $halo_dbu, [$core xMin]) && $by1 <= max($y1 - $halo_dbu, [$core yMin])
                && $bx2 >= min($x2 + $halo_dbu, [$core xMax]) && $by2 >= min($y2 + $halo_dbu, [$core yMax])} {
                set covered 1
            }
        }
        judge halo $covered "[$inst getName] inside a hard keep-out of $::env(MACRO_PLACE_HALO) um"

        set inward [expr {($y1 + $y2) / 2.0 < $centre_y ? "up" : "down"}]
        set covered 0
        foreach entry $soft {
            lassign $entry bx1 by1 bx2 by2
            if {$bx1 > $x1 - $channel_dbu || $bx2 < $x2 + $channel_dbu} { continue }
            if {$inward eq "up" && $by2 >= $y2 + $channel_dbu && $by1 <= $y2} { set covered 1 }
            if {$inward eq "down" && $by1 <= $y1 - $channel_dbu && $by2 >= $y1} { set covered 1 }
        }
        judge channel $covered "[$inst getName] keeps a $::least_channel um channel toward the centre"
    }
    set margins [list [expr {([$core yMin] - [$die yMin]) * $um}] [expr {([$die yMax] - [$core yMax]) * $um}]]
    judge outer_channel [expr {[lindex $margins 0] >= $::least_channel && [lindex $margins 1] >= $::least_channel}] \
        [format "die margin south %.1f, north %.1f um" {*}$margins]

    # No cell inside a hard keep-out
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach entry $hard {
            lassign $entry bx1 by1 bx2 by2
            if {[$box xMin] < $bx2 && [$box xMax] > $bx1 && [$box yMin] < $by2 && [$box yMax] > $by1} {
                incr intruders
                break
            }
        }
    }
    judge keepout_empty [expr {$intruders == 0}] "$intruders cells inside hard keep-outs"

    # Rows: no piece narrower than a tap can serve
    set narrow 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] * $um < $::least_row} { incr narrow }
    }
    judge rows [expr {$narrow == 0}] "$narrow row pieces under $::least_row um"

    # Pin sides
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set wrong {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} { continue }
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } else {
            set side none
        }
        set half [expr {$y < $middle_y ? "south" : "north"}]
        switch -glob $name {
            clk - rst_n { set ok [expr {$side eq "west"}] }
            vin_l_* { set ok [expr {$side eq "west" && $half eq "south"}] }
            vin_r_* { set ok [expr {$side eq "west" && $half eq "north"}] }
            vout_l_* { set ok [expr {$side eq "east" && $half eq "south"}] }
            vout_r_* { set ok [expr {$side eq "east" && $half eq "north"}] }
            reg_* { set ok [expr {$side eq "north"}] }
            scan_* { set ok [expr {$side eq "south"}] }
            default { set ok 0 }
        }
        if {!$ok} { lappend wrong "$name ($side)" }
    }
    judge pin_sides [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] ports, misplaced: [lrange $wrong 0 9]"

    # Routing layers: pins and signal wires up to met4
    set top_level [[[$block getTech] findLayer $::top_signal_layer] getRoutingLevel]
    set high {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} { continue }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$port getName] }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        foreach shape [odb::dbWire_getShapes $wire] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
    judge routing_layers [expr {[llength $high] == 0}] "signal shapes above $::top_signal_layer: [lrange $high 0 9]"

    # Scan: every flop but the spares is a scan flop and sits in exactly one chain
    source scripts/scan_stitch.tcl
    source scripts/scan_chains.tcl
    set plain 0
    set spare_flops 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![regexp {__e?df[a-z]+_[0-9]+$} $master]} { continue }
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
            incr spare_flops
        } else {
            incr plain
        }
    }
    judge scan_flops [expr {$plain == 0}] "$plain flops without scan, besides $spare_flops spares"

    set flops [scan_flops]
    set domains {}
    foreach inst $flops {
        dict set domains $inst [clock_port [clock_pin $inst]]
    }
    set seen {}
    set lengths {}
    set clocks {}
    set endings {}
    for {set index 0} {$index < $::chain_count} {incr index} {
        if {[catch {trace_scan_chain $index} chain]} {
            judge chain_$index 0 $chain
            lappend lengths 0
            continue
        }
        lappend lengths [llength $chain]
        lappend clocks [lsort -unique [lmap inst $chain { dict get $domains $inst }]]
        foreach inst $chain { dict incr seen $inst }
        if {[llength $chain] && [first_stage [lindex $chain end] $domains]} {
            lappend endings "chain $index on [[lindex $chain end] getName]"
        }
    }
    set extra [$block findBTerm scan_in\[$::chain_count\]]
    judge chain_count [expr {$extra eq "NULL" && [llength $lengths] == $::chain_count}] "chains $lengths"
    set missing 0
    set doubled 0
    foreach inst $flops {
        if {![dict exists $seen $inst]} { incr missing } elseif {[dict get $seen $inst] > 1} { incr doubled }
    }
    judge chain_cover [expr {$missing == 0 && $doubled == 0}] "[llength $flops] scan flops, $missing outside the chains, $doubled in two"
    set main [lrange $lengths 0 7]
    set mean [expr {[tcl::mathop::+ {*}$main] / 8.0}]
    set spread [expr {$mean > 0 ? 100.0 * ([tcl::mathfunc::max {*}$main] - [tcl::mathfunc::min {*}$main]) / $mean : 100.0}]
    judge chain_balance [expr {$spread <= $::balance_limit_pct}] [format "chains 0 to 7 within %.2f%%" $spread]
    judge chain_clocks [expr {[lrange $clocks 0 7] eq [lrepeat 8 clk] && [lindex $clocks 8] eq "reg_clk"}] "clocks $clocks"
    judge chain_ends [expr {[llength $endings] == 0}] "ends on a synchronizer first stage: $endings"
}

if {[catch check_design message]} {
    puts "FAIL check could not run: $message"
    exit 1
}
puts [join $results \n]
if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
