# Timing ECO on the routed layout: endpoints under the setup guard at ss or
# under the hold margin at ff are repaired on extracted wires, and only the
# nets whose cells changed are routed again
source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco_timing.tcl
source flow/clock_balance.tcl
load_stage -tree
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc read_extraction {tag} {
    set def $::flow_dir/eco_${tag}.def
    write_def $def
    foreach corner $::env(CORNERS) {
        extract_layout $def $::env(RCX_RULES_$corner) $::flow_dir/eco_${tag}_$corner.spef
    }
    file delete $def
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::flow_dir/eco_${tag}_$corner.spef
    }
}

# Endpoints under the guard at ss and under the hold margin at ff
proc misses {} {
    set setup [find_timing_paths -path_delay max -corner ss -slack_max $::env(ECO_SETUP_GUARD) \
        -group_path_count 100000 -endpoint_path_count 1]
    set hold [find_timing_paths -path_delay min -corner ff -slack_max $::env(ECO_HOLD_MARGIN) \
        -group_path_count 100000 -endpoint_path_count 1]
    list [llength $setup] [llength $hold]
}

# Drivers of register clock pins whose slew at ss is over the limit that
# keeps sign-off's limit at tt
proc clock_slew_drivers {} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        if {[[lindex [$pin vertices] 0] slew rise max] <= $::env(ECO_CLOCK_SLEW) * 1e-9} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

proc eco_lines {} {
    lassign [misses] setup hold
    concat [timing_lines] [list "setup_under_guard $setup" "hold_under_margin $hold" \
        "clock_slew_drivers [llength [clock_slew_drivers]]"]
}

# A clock driver takes the next size of its own kind, balancing pads too
proc upsize_clock_driver {name} {
    set cell [get_cells $name]
    if {![regexp {^(.*_)([0-9]+)$} [get_property $cell ref_name] -> kind drive]} { return 0 }
    foreach larger {2 4 8} {
        if {$larger <= $drive} { continue }
        set target [get_lib_cells -quiet */$kind$larger]
        if {$target eq ""} { continue }
        set fixed [[$::block findInst $name] isDoNotTouch]
        if {$fixed} { unset_dont_touch $cell }
        replace_cell $cell [lindex $target 0]
        if {$fixed} { set_dont_touch $cell }
        puts "eco: $name from $kind$drive to $kind$larger"
        return 1
    }
    return 0
}

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

read_extraction before
set before [eco_lines]
puts "eco, before: [join $before {, }]"
lassign [misses] setup_misses hold_misses
set clock_drivers [clock_slew_drivers]

# Legal places for the new and resized cells alone, new wires for the nets
# whose pins or cells changed, fill, and detailed routing
proc route_edits {cells nets} {
    set block $::block
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
                && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    # A net loses its wires when its pins, or a cell on it, changed
    set rewired 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} { break }
            set inst [$iterm getInst]
            set changed [expr {![dict exists $cells [$inst getName]]
                || [dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
        }
        if {$changed} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr rewired
        }
    }
    global_route -end_incremental

    set_placement_padding -masters $::env(TIE_CELL) -left 0 -right 0
    filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    check_placement
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -or_seed $::env(ROUTE_SEED) \
        -output_drc $::flow_dir/reports/4_4_eco_drc.rpt \
        -verbose 1
    return [list $rewired [detailed_route_num_drvs]]
}

proc net_state {} {
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }
    return $nets
}

# Fill out, so that new and larger cells find room beside their nets
proc remove_fill {} {
    set masters [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $masters} { odb::dbInst_destroy $inst }
    }
}

set start [cell_state]
set rewired 0
set violations 0

# First the clk trees, balanced on the extracted wires; the timing misses
# are then taken on the extraction of the balanced trees
set plan [routed_balance_plan]
if {[llength $plan] > 0} {
    set cells [cell_state]
    set nets [net_state]
    remove_fill
    global_route -start_incremental
    apply_balance_plan $plan
    lassign [route_edits $cells $nets] rewired violations
    read_extraction clock
    lassign [misses] setup_misses hold_misses
    set clock_drivers [clock_slew_drivers]
    puts "eco, clock trees balanced: [join [eco_lines] {, }]"
}
if {$setup_misses > 0 || $hold_misses > 0 || [llength $clock_drivers] > 0} {
    set cells [cell_state]
    set nets [net_state]
    remove_fill
    global_route -start_incremental
    foreach name $clock_drivers { upsize_clock_driver $name }
    if {$setup_misses > 0} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_GUARD) -repair_tns 100
    }
    if {$hold_misses > 0} {
        repair_hold
    }
    lassign [route_edits $cells $nets] again violations
    incr rewired $again
    read_extraction after

    # The router moves the neighbours of the nets that it routes again, which
    # can take a data net over the slew limit: a second round repairs those
    if {[sta::max_slew_violation_count] > 0} {
        set cells [cell_state]
        set nets [net_state]
        remove_fill
        global_route -start_incremental
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
        lassign [route_edits $cells $nets] again violations
        incr rewired $again
        read_extraction slew
    }
}
set edited 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILL_* $name]} { continue }
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        incr edited
    }
}

set antennas [check_antennas -report_file $::flow_dir/reports/4_4_eco_antenna.rpt]
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $::flow_dir/reports/4_4_eco_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $::flow_dir/reports/4_4_eco_paths.txt
stage_report {*}[lmap line $before { string cat "before_" $line }] {*}[eco_lines] \
    "cells_changed $edited" "nets_rerouted $rewired" "router_violations $violations" "antenna_nets $antennas"
save_stage
foreach spef [glob -nocomplain $::flow_dir/eco_*.spef] { file delete $spef }

if {$violations > 0 || $antennas > 0} {
    error "timing ECO: $violations router violations, $antennas antenna nets"
}
