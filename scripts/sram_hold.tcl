# Hold at ff at every SRAM input pin and on every path launched from an SRAM, on the routed block
#
# SRAM_HOLD_DEF, SRAM_HOLD_SPEF (ff), SRAM_HOLD_REPORT

source flow/common.tcl
set ::env(CORNERS) ff

read_physical
read_libraries
read_def $::env(SRAM_HOLD_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_HOLD_SPEF)

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 8} { error "expected 8 SRAMs, found [llength $macros]" }

set file [open $::env(SRAM_HOLD_REPORT) w]
puts $file "hold at ff_n40C_1v95: worst path into each SRAM's inputs, then from its outputs"
close $file
foreach macro $macros {
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    report_checks -path_delay min -to $inputs -format end -digits 3 >> $::env(SRAM_HOLD_REPORT)
    report_checks -path_delay min -from $outputs -format end -digits 3 >> $::env(SRAM_HOLD_REPORT)
}
