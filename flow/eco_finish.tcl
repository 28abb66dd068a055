# Metal-only fix, last stage: the spliced layout checked, saved and timed
source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_libraries
read_physical
read_def $::env(STAGE_IN)
read_cell_list
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

check_placement
set wiring [check_wiring]
detailed_route -check_only -output_drc $::flow_dir/reports/eco_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
check_antennas -report_file $::flow_dir/reports/eco_antenna.rpt
set antennas [ant::antenna_violation_count]

set stem [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $stem.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $stem.v

# Timing at each corner on its own extraction rules, with the fix's legs apart
foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env(RCX_RULES_$corner)
    write_spef $::flow_dir/$::env(DESIGN_NAME)_$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::flow_dir/$::env(DESIGN_NAME)_$corner.spef
}
set report $::flow_dir/reports/eco_paths.txt
set file [open $report w]
puts $file "Paths through the nets of the fix, setup at ss and hold at ff"
close $file
foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {[string match *_lo $name] || [string match *_hi $name]} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getName] }
    }
    report_checks -path_delay max -corner ss -through [get_nets $name] -fields {slew cap fanout} \
        -digits 3 >> $report
    report_checks -path_delay min -corner ff -through [get_nets $name] -fields {slew cap fanout} \
        -digits 3 >> $report
}
report_checks -path_delay max -corner ss -digits 3 >> $report
report_checks -path_delay min -corner ff -digits 3 >> $report

stage_report "wiring_faults $wiring" "router_violations $violations" "antenna_nets $antennas" {*}[timing_lines]
if {$wiring > 0 || $violations > 0 || $antennas > 0} {
    error "the fixed layout has $wiring wiring faults, $violations router violations and $antennas antenna nets"
}
