# Power of a routed database at the typical corner, on extracted wires and the
# activity of one bench run (POWER_SAIF), or on default activity without one.
# POWER_DB, POWER_OUT (folder), POWER_SAIF (optional)
source flow/common.tcl
source flow/settings/route.tcl

set out $::env(POWER_OUT)
file mkdir $out
set typical $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set typical_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

read_liberty $typical
foreach macro $::env(MACRO_NAMES) {
    read_liberty [lindex [glob $::sram_views/$macro*.lib] 0]
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $typical_rules
write_spef $out/typical.spef
read_spef $out/typical.spef

if {[info exists ::env(POWER_SAIF)] && $::env(POWER_SAIF) ne ""} {
    read_saif -scope sinopia_dbc_tb/dut $::env(POWER_SAIF)
    set activity "saif [file tail $::env(POWER_SAIF)]"
} else {
    set_power_activity -global -activity 0.1
    set activity "default 0.1"
}
report_power > $out/power.txt
report_power -format json > $out/power.json

# Each cell with logic, for scripts/power_cells.py
set cells [get_cells -filter "ref_name !~ *__fill_* && ref_name !~ *__decap_* && ref_name !~ *__tapvpwrvgnd_*" *]
report_power -instances $cells -format json > $out/instances.json
puts "activity: $activity"
puts [exec cat $out/power.txt]
