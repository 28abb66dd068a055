# Power recovery on the routed layout: cells smaller and repeaters out where
# the extracted slack allows, then the changed nets routed again
source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/recover.tcl
load_stage -tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Each corner on its own extraction rules, by the extractor that sign-off
# uses, as the router's own reads some nets up to 38% apart from it
proc read_extraction {tag} {
    set def $::flow_dir/recover_${tag}.def
    write_def $def
    foreach corner $::env(CORNERS) {
        extract_layout $def $::env(RCX_RULES_$corner) $::flow_dir/recover_${tag}_$corner.spef
    }
    file delete $def
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::flow_dir/recover_${tag}_$corner.spef
    }
}

proc check_lines {} {
    return [concat [timing_lines] [list "fanout_violations [sta::max_fanout_violation_count]"]]
}

proc say {step} { puts "recover, $step: [join [check_lines] {, }]" }

# What a round must route again: the masters, places and pins of each cell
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

proc net_state {} {
    set state {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { dict set state [$net getName] [net_pins $net] }
    }
    return $state
}

# Repeaters that the slack no longer needs: a buffer alone on its input net,
# off the clock trees, the ports, the hold cells and the spares, with room
# at ss and ff both, whose driver and loads lie close together. Repeaters of
# long wires stay, since their nets get buffered again at once. Of two
# neighbours in a chain only one goes, so that the delay added to one path
# stays bounded.
proc repeater_candidates {} {
    set picked {}
    set taken {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [$master getName]]} { continue }
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED}} { continue }
        set name [$inst getName]
        if {[regexp {^(hold|spare_|clkbuf_|clk_trunk)|_port_buffer|_cts|grt_fine} $name]} { continue }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} { continue }
        if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} { continue }
        if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} { continue }
        if {[llength [$input getITerms]] != 2} { continue }
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} { continue }
        if {[dict exists $taken [[$driver getInst] getName]]} { continue }
        set xs {}
        set ys {}
        foreach iterm [concat $driver [$output getITerms]] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
        if {$span > $::env(RECOVER_BUFFER_SPAN)} { continue }
        set pin [get_pins $name/X]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "INF" || $hold eq "INF"} { continue }
        if {$setup < $::env(RECOVER_BUFFER_SETUP_SLACK) || $hold < $::env(RECOVER_BUFFER_HOLD_SLACK)} { continue }
        lappend picked $name
        dict set taken $name 1
    }
    return $picked
}

# Cells that sizing changed go back to their old masters where a limit is
# broken on their nets or a path through them is late. A repair of limits
# on estimated wires buffered long nets into far slower paths, so the stage
# mends by taking its own changes back.
proc cells_of_net {net} {
    lmap pin [get_pins -quiet -of_objects $net] { get_full_name [get_cells -of_objects $pin] }
}

# Nets with a pin over its slew, load or fanout limit
proc limit_nets {} {
    set nets {}
    set file $::flow_dir/reports/4_3_recover_limits.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} { continue }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { continue }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    close $stream
    return [dict keys $nets]
}

proc mend_cells {} {
    set cells {}
    foreach net [limit_nets] {
        foreach cell [cells_of_net [get_nets $net]] { dict set cells $cell 1 }
    }
    foreach {kind corner margin} [list max ss $::env(RECOVER_SETUP_MARGIN) min ff $::env(RECOVER_HOLD_MARGIN)] {
        foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max $margin \
                -group_path_count $::env(RECOVER_MEND_PATHS) -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} { continue }
                dict set cells [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    return [dict keys $cells]
}

proc revert_cells {names} {
    set count 0
    foreach name $names {
        if {![dict exists $::first_cells $name] || [dict exists $::grown $name]} { continue }
        set old [lindex [dict get $::first_cells $name] 0]
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $old} { continue }
        replace_cell [get_cells $name] [get_lib_cells */$old]
        incr count
    }
    return $count
}

# The driver of a net that still breaks a limit takes the next drive of its
# kind that the cell list allows, or a buffer behind it where it has none
proc upsize_drivers {} {
    set count 0
    foreach net [limit_nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
            set cell [get_cells -of_objects $pin]
            # Fixed cells stay as built, but for the clock trees' balancing pads and
            # delay buffers, which may take a larger drive of their own kind
            set fixed [[$::block findInst [get_full_name $cell]] isDoNotTouch]
            if {$fixed && ![regexp {_cts_pad|_cts_fine|grt_fine} [get_full_name $cell]]} { continue }
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_)([0-9]+)$} $master -> kind drive]} { continue }
            set done 0
            foreach larger {1 2 4 6 8 12 16} {
                if {$larger <= $drive || [dict exists $::listed $kind$larger]} { continue }
                set target [get_lib_cells -quiet */$kind$larger]
                if {$target eq ""} { continue }
                if {$fixed} { unset_dont_touch $cell }
                replace_cell $cell [lindex $target 0]
                if {$fixed} { set_dont_touch $cell }
                dict set ::grown [get_full_name $cell] 1
                set done 1
                break
            }
            if {!$done && !$fixed && ![[[$::block findInst [get_full_name $cell]] getMaster] isBlock]} {
                set name recover_buffer_[incr ::recover_buffers]
                insert_buffer -net $net -buffer_cell $::env(RECOVER_BUFFER_CELL) -buffer_name $name -net_name ${name}_net
            }
            incr count
        }
    }
    return $count
}
set recover_buffers 0

# Drivers that a mend made larger, which later mends leave at that size
set grown {}

# Takes back sizing until the limits and margins hold on the wires in use;
# hold repair and larger drivers take what is left
proc mend {} {
    for {set pass 1} {$pass <= 4} {incr pass} {
        set reverted [revert_cells [mend_cells]]
        say "mend pass $pass, $reverted cells back to their old size"
        if {$reverted == 0} { break }
    }
    if {[worst_slack -min -corner ff] < $::env(RECOVER_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(RECOVER_HOLD_MARGIN)
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        set upsized [upsize_drivers]
        if {$upsized == 0} { break }
        say "mend pass $pass, $upsized drivers made larger"
    }
}

# Legal places for the new and resized cells alone, then the nets whose pins
# changed lose their wires and are routed again
proc route_changes {cells nets round} {
    set set_padding [list set_placement_padding -masters $::env(TIE_CELL)]
    {*}$set_padding -left 1 -right 1
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
                && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    set rewired 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} { continue }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} { break }
            set inst [$iterm getInst]
            set cell [$inst getName]
            set changed [expr {![dict exists $cells $cell]
                || [dict get $cells $cell] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
        }
        if {$changed} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr rewired
        }
    }
    global_route -end_incremental

    # The tie cells' padding is for legalizing only, since fill may abut them
    {*}$set_padding -left 0 -right 0
    filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    check_placement
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -or_seed $::env(ROUTE_SEED) \
        -output_drc $::flow_dir/reports/4_3_recover_drc.rpt \
        -verbose 1
    puts "recover, round $round: $rewired nets routed again"
    return $rewired
}

# Decap and fill out of the rows, so that cells may grow into the gaps
proc remove_fill {} {
    set masters [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $masters} { odb::dbInst_destroy $inst }
    }
}

proc limit_misses {} {
    expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
        || [sta::max_fanout_violation_count] > 0}
}

proc round_needed {} {
    expr {[worst_slack -max -corner ss] < $::setup_floor
        || [worst_slack -min -corner ff] < $::env(RECOVER_HOLD_FLOOR)
        || [limit_misses]}
}

set listed {}
set stream [open $::env(DONT_USE_FILE)]
foreach line [split [read $stream] \n] {
    foreach cell [lindex [split $line #] 0] { dict set listed $cell 1 }
}
close $stream

read_extraction before
set before [check_lines]
# A layout that comes in under the floor may lose no more than sign-off's
# spread from the flow (50 ps), and the timing ECO after this stage takes
# those paths
set setup_floor $::env(RECOVER_SETUP_FLOOR)
if {[worst_slack -max -corner ss] < $setup_floor} {
    set setup_floor [expr {[worst_slack -max -corner ss] - 0.05}]
}
say "before"
set first_cells [cell_state]

# Round 1: smaller cells on the extracted wires
set cells $first_cells
set nets [net_state]
remove_fill
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
say "sized, on estimates"

# A resized cell keeps its nets' wires, so the extracted values hold better
# than the estimates that sizing left on them.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::flow_dir/recover_before_$corner.spef
}
say "sized, on the old wires"

# Sizing gave nothing at all under the tighter limit, so it comes in only
# for the mends and the checks.
set_max_transition $::env(RECOVER_MAX_SLEW) [current_design]
mend
set rewired [route_changes $cells $nets 1]
read_extraction round1

# Round 2 takes out repeaters on the slack of the sized cells' new wires,
# and later rounds mend what the new wires broke
set round 1
set candidates {}
while {$round < $::env(RECOVER_ROUNDS) && ([round_needed] || ($round == 1 && $::env(RECOVER_REPEATERS)))} {
    incr round
    say "round $round"
    set cells [cell_state]
    set nets [net_state]
    remove_fill
    global_route -start_incremental
    if {$round == 2 && $::env(RECOVER_REPEATERS)} {
        set candidates [repeater_candidates]
        if {[llength $candidates] > 0} { remove_buffers [get_cells $candidates] }
        say "[llength $candidates] repeaters removed"
    }
    mend
    incr rewired [route_changes $cells $nets $round]
    read_extraction round$round
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::flow_dir/reports/4_3_recover_antenna.rpt]
say "after"

# Cells that the stage swapped in or added, against the cell list
set changes [open $::flow_dir/recover_cells.txt w]
set counts {resized 0 added 0 removed 0}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set kept $name 1
    if {[string match FILL_* $name]} { continue }
    if {![dict exists $first_cells $name]} {
        puts $changes "added $name $master"
        dict incr counts added
    } elseif {[lindex [dict get $first_cells $name] 0] ne $master} {
        puts $changes "resized $name [lindex [dict get $first_cells $name] 0] $master"
        dict incr counts resized
    }
}
dict for {name state} $first_cells {
    if {![dict exists $kept $name] && ![string match FILL_* $name]} {
        puts $changes "removed $name [lindex $state 0]"
        dict incr counts removed
    }
}
close $changes
puts [exec python3 scripts/power_cell_check.py $::flow_dir/recover_cells.txt $::env(DONT_USE_FILE)]

report_checks -path_delay max -corner ss -group_path_count 5 -format end > $::flow_dir/reports/4_3_recover_paths.txt
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 3 >> $::flow_dir/reports/4_3_recover_paths.txt
report_checks -path_delay min -corner ff -digits 3 >> $::flow_dir/reports/4_3_recover_paths.txt
stage_report {*}[lmap line $before { string cat "before_" $line }] {*}[check_lines] \
    "repeaters_removed [llength $candidates]" "cells_resized [dict get $counts resized]" \
    "cells_added [dict get $counts added]" "cells_removed [dict get $counts removed]" \
    "rounds $round" "nets_rerouted $rewired" "router_violations $violations" "antenna_nets $antennas"
save_stage
foreach spef [glob -nocomplain $::flow_dir/recover_*.spef] { file delete $spef }

set faults {}
if {$violations > 0} { lappend faults "$violations router violations" }
if {$antennas > 0} { lappend faults "$antennas antenna nets" }
if {[worst_slack -max -corner ss] < $setup_floor} { lappend faults "setup at ss under [format %.3f $setup_floor] ns" }
foreach corner $::env(CORNERS) {
    if {[worst_slack -min -corner $corner] < $::env(RECOVER_HOLD_FLOOR)} { lappend faults "hold at $corner" }
}
if {[sta::max_slew_violation_count] > 0} { lappend faults "slew violations" }
if {[sta::max_capacitance_violation_count] > 0} { lappend faults "capacitance violations" }
if {[sta::max_fanout_violation_count] > 0} { lappend faults "fanout violations" }
if {[llength $faults] > 0} { error "power recovery: [join $faults {, }]" }
