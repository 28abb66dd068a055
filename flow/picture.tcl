# Layout picture from a stage's DEF
source flow/settings/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_VIEWS)/$macro.lef
}
# a top's hardened blocks
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Supply wires would hide the cells
set options {}
foreach control {"Nets/Power" "Nets/Ground"} {
    lappend options -display_option [list $control false]
}
# A part of the die, in um (x1 y1 x2 y2)
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
