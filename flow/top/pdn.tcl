# Trial top grid: met1 rails in the ring, met4 and met5 straps on the block's
# own lines, each joined on to the block's strap end at its edge, and fed at
# the die edges
source flow/top/common.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Strap lines of the block, from its abstract: centre of each edge end, by
# layer and net, in top coordinates
set macro [block_instance]
set master [$macro getMaster]
set origin_x [lindex [$macro getOrigin] 0]
set origin_y [lindex [$macro getOrigin] 1]
set block_ends {}
foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met5" && ([$box xMin] == 0 || [$box xMax] == [$master getWidth])} {
                set centre [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
                set side [expr {[$box xMin] == 0 ? "west" : "east"}]
                if {[$box xMin] == 0 && [$box xMax] == [$master getWidth]} { set side both }
                lappend block_ends [list $net met5 $side $centre [$box getDY]]
            } elseif {$layer eq "met4" && ([$box yMin] == 0 || [$box yMax] == [$master getHeight])} {
                set centre [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
                set side [expr {[$box yMin] == 0 ? "south" : "north"}]
                if {[$box yMin] == 0 && [$box yMax] == [$master getHeight]} { set side both }
                lappend block_ends [list $net met4 $side $centre [$box getDX]]
            }
        }
    }
}
puts "block strap ends on its edges: [llength $block_ends]"

# Grid offsets that put the top's straps on the block's lines: the first
# ground strap of each layer, counted from the core's lower left corner
set core [$block getCoreArea]
proc first_line {ends net layer} {
    set lines {}
    foreach end $ends {
        lassign $end end_net end_layer - centre
        if {$end_net eq $net && $end_layer eq $layer} { lappend lines $centre }
    }
    if {![llength $lines]} { error "the block has no $net strap end on $layer" }
    return [lindex [lsort -integer $lines] 0]
}
set met4_pitch [expr {round($::env(PDN_MET4_PITCH) * $dbu)}]
set met5_pitch [expr {round($::env(PDN_MET5_PITCH) * $dbu)}]
set met4_ground [first_line $block_ends VSS met4]
set met5_power [first_line $block_ends VDD met5]
set met4_offset [um [expr {($met4_ground - [$core xMin]) % $met4_pitch}]]
set met5_offset [um [expr {($met5_power - [$core yMin]) % $met5_pitch}]]
puts [format "met4 offset %.3f um (ground first), met5 offset %.3f um (power first)" $met4_offset $met5_offset]

define_pdn_grid -name core -voltage_domains Core -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
    -pitch $::env(PDN_MET4_PITCH) -offset $met4_offset -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) \
    -pitch $::env(PDN_MET5_PITCH) -offset $met5_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

pdngen

# Joins. pdngen stops each strap short of the block's obstruction, so every
# block strap end on an edge gets a piece of its own width from the edge out
# to the top's strap on its line, or out to the die edge where the top has
# no strap there.
set die [$block getDieArea]
set box [$macro getBBox]
set reach [expr {round(10.0 * $dbu)}]
set joined 0
set extended 0
foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set shapes($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} { lappend shapes($net) $shape }
        }
    }
    set new($net) $swire
}
foreach end $block_ends {
    lassign $end net layer side centre width
    set sides [expr {$side eq "both" ? ($layer eq "met5" ? {west east} : {south north}) : [list $side]}]
    set tech_layer [[$block getTech] findLayer $layer]
    foreach side $sides {
        set half [expr {$width / 2}]
        switch $side {
            west  { set edge [$box xMin]; set outer [$die xMin]; set sign -1 }
            east  { set edge [$box xMax]; set outer [$die xMax]; set sign 1 }
            south { set edge [$box yMin]; set outer [$die yMin]; set sign -1 }
            north { set edge [$box yMax]; set outer [$die yMax]; set sign 1 }
        }
        # the top's strap on this line that ends within reach of the edge
        set target $outer
        foreach shape $shapes($net) {
            if {[[$shape getTechLayer] getName] ne $layer} { continue }
            if {$layer eq "met5"} {
                if {[$shape yMin] != $centre - $half || [$shape yMax] != $centre + $half} { continue }
                set near [expr {$sign < 0 ? [$shape xMax] : [$shape xMin]}]
            } else {
                if {[$shape xMin] != $centre - $half || [$shape xMax] != $centre + $half} { continue }
                set near [expr {$sign < 0 ? [$shape yMax] : [$shape yMin]}]
            }
            if {abs($near - $edge) <= $reach} { set target $near }
        }
        if {$target == $outer} { incr extended } else { incr joined }
        set low [expr {min($edge, $target)}]
        set high [expr {max($edge, $target)}]
        if {$layer eq "met5"} {
            odb::dbSBox_create $new($net) $tech_layer $low [expr {$centre - $half}] $high [expr {$centre + $half}] STRIPE
        } else {
            odb::dbSBox_create $new($net) $tech_layer [expr {$centre - $half}] $low [expr {$centre + $half}] $high STRIPE
        }
    }
}
puts "block strap ends joined to top straps: $joined, run out to the die edge: $extended"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Feed points: the strap ends on the die edge, half a strap width inside
set sources [open $::flow_dir/reports/power_sources.txt w]
set points {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} { continue }
            set layer [[$shape getTechLayer] getName]
            set ends {}
            if {$layer eq "met5"} {
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set inset [expr {[$shape getDY] / 2}]
                if {[$shape xMin] == [$die xMin]} { lappend ends [expr {[$shape xMin] + $inset}] $y }
                if {[$shape xMax] == [$die xMax]} { lappend ends [expr {[$shape xMax] - $inset}] $y }
            } elseif {$layer eq "met4"} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set inset [expr {[$shape getDX] / 2}]
                if {[$shape yMin] == [$die yMin]} { lappend ends $x [expr {[$shape yMin] + $inset}] }
                if {[$shape yMax] == [$die yMax]} { lappend ends $x [expr {[$shape yMax] - $inset}] }
            }
            foreach {x y} $ends {
                dict lappend points $net [format {["%s", %.3f, %.3f]} $layer [um $x] [um $y]]
            }
        }
    }
}
dict for {net list} $points {
    puts $sources "sources.$net = \[[join $list {, }]\]"
}
close $sources

stage_report "block_strap_joins $joined" "block_strap_runs $extended"
save_stage
