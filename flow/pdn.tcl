# Power grid: met1 rails, met4 and met5 straps, SRAM rings joined on met5
source flow/common.tcl
source flow/settings/pdn.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# Core grid. The straps run out to the die edge, where the met5 ends on the
# west and east edges and the met4 ends on the north and south edges are the
# feed points.
define_pdn_grid -name core -voltage_domains Core -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
    -pitch $::env(PDN_MET4_PITCH) -offset $::env(PDN_MET4_OFFSET) -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) \
    -pitch $::env(PDN_MET5_PITCH) -offset $::env(PDN_MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 ring pins are joined by the met5 straps that pass over
set halo $::env(MACRO_PLACE_HALO)
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Feed points: the strap ends on the die edge, taken half a strap width
# inside so that each point lies on the metal
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set sources [open $::flow_dir/reports/power_sources.txt w]
set points {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [[$box getTechLayer] getName]
            set ends {}
            if {$layer eq "met5"} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set inset [expr {[$box getDY] / 2}]
                if {[$box xMin] == [$die xMin]} { lappend ends [expr {[$box xMin] + $inset}] $y }
                if {[$box xMax] == [$die xMax]} { lappend ends [expr {[$box xMax] - $inset}] $y }
            } elseif {$layer eq "met4"} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set inset [expr {[$box getDX] / 2}]
                if {[$box yMin] == [$die yMin]} { lappend ends $x [expr {[$box yMin] + $inset}] }
                if {[$box yMax] == [$die yMax]} { lappend ends $x [expr {[$box yMax] - $inset}] }
            }
            foreach {x y} $ends {
                dict lappend points $net [format {["%s", %.3f, %.3f]} $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
}
dict for {net list} $points {
    puts $sources "sources.$net = \[[join $list {, }]\]"
}
close $sources

stage_report
save_stage
