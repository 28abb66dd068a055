# Metal-only fix, first stage: the netlist edits on the routed database
source flow/common.tcl
read_physical
read_def $::env(STAGE_IN)
set block [ord::get_db_block]

# A spare keeps its place and master; only the net on its pin changes
proc eco_move {instance pin net} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} { error "eco_move: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_move: $instance has no pin $pin" }
    set target [$::block findNet $net]
    if {$target eq "NULL"} { error "eco_move: no net $net" }
    $iterm disconnect
    $iterm connect $target
}

set instances [llength [$block getInsts]]
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $instances} { error "the edits added or removed an instance" }

# The touched nets lose their wires, so that no old branch is left on a moved pin
set touched 0
foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
puts "eco_edit: $touched nets unrouted, [llength $::env(ECO_NETS)] nets in the fix"
write_def $::env(STAGE_OUT)
