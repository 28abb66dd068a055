# Global placement
source flow/common.tcl
source flow/settings/place.tcl
load_stage

# conb_1 beside some cells breaks npc.2 in the kit's rules
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set options {}
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement {*}$options \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/2_1_gpl_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::flow_dir/reports/2_1_gpl_paths.txt

stage_report {*}[timing_lines]
save_stage
