# Scan stitching by location and the chain description
source flow/common.tcl
source flow/settings/place.tcl
source scripts/scan_stitch.tcl
source scripts/scan_chains.tcl
load_stage

set chains [stitch_scan_chains $::env(SCAN_CLOCKS) $::env(SCAN_SPARE_CLOCK) $::env(SCAN_COLUMN_WIDTH)]

# The new port buffers go beside their ports; detailed placement makes them legal
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set buffer [$block findInst [port_buffer_name [$port getName]]]
    if {$buffer eq "NULL"} { continue }
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect

write_scan_chains $::flow_dir/scan_chains.json $::env(SCAN_CHAIN_COUNT) scan_en

set lengths {}
foreach chain $chains {
    lappend lengths [llength [lindex $chain 1]]
}
stage_report "scan_chain_lengths $lengths"
save_stage
