# Scan stitching of the stages' flops by location: chain 9 on clk, chain 10 on reg_clk
source flow/top/common.tcl
source scripts/scan_stitch.tcl
source scripts/scan_chains.tcl
load_stage

set first $::env(SCAN_FIRST_CHAIN)
set chains [stitch_scan_chains $::env(SCAN_CLOCKS) $::env(SCAN_SPARE_CLOCK) $::env(SCAN_COLUMN_WIDTH) $first]

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
    set buffer [$block findInst [port_buffer_name [$port getName]]]
    if {$buffer eq "NULL"} { continue }
    set box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect

write_scan_chains $::flow_dir/scan_chains.json [expr {$first + [llength $chains]}] scan_en $first

set lengths [lmap chain $chains { llength [lindex $chain 1] }]
stage_report "scan_chain_lengths $lengths"
save_stage
