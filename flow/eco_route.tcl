# Metal-only fix, second stage: route the touched nets and nothing else.
# The router moves wires that are in its way, so every other signal net is
# made special here, its wires turned into fixed shapes. This session's
# database is scratch: only the touched nets' wiring is taken from it.
source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
read_physical
read_libraries
read_def $::env(STAGE_IN)
read_cell_list
read_constraints
set block [ord::get_db_block]

set touched {}
foreach name $::env(ECO_NETS) { dict set touched $name 1 }

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco_route: [llength $held] nets held as fixed shapes, [dict size $touched] to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(ECO_TOP_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed $::env(ROUTE_SEED) \
    -output_drc $::flow_dir/reports/eco_route_drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: router_violations $violations"

# The held nets go back to plain nets without wires, because only the touched
# nets are taken from this DEF (and special wires from patches do not write).
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $::env(STAGE_OUT)
if {$violations > 0} { error "the fix's route ended with $violations violations" }
