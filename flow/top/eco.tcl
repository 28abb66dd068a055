# Clock balance and hold on the routed top, judged on sign-off's extraction.
# The placement estimate reads the long clock way round the block about 1 ns
# slower than its extracted wires, so the groups are balanced again here, and
# the last hold misses are mended, in rounds of extraction and routing.
source flow/top/common.tcl
load_stage -tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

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

# Registers of a group by instance pattern, and the root that feeds them
proc group_pins {pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
            lappend pins [$inst getName]/CLK
        }
    }
    if {![llength $pins]} { error "no registers match $pattern" }
    return $pins
}

proc group_root {group} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match ${group}_clock_root* [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one root of group $group, found [llength $found]" }
    return [lindex $found 0]
}

# Arrival of a clock pin midway between early and late, as sign-off takes it.
# With both corners loaded the early arrival is the fast corner's, so the
# slow corner's midway is taken as its late arrival over the late derate,
# which the constraints put on every cell and net of the clock path.
proc pin_arrival {pin} {
    expr {[get_property [get_pins $pin] arrival_max_rise] / $::env(CLOCK_LATE_DERATE)}
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

proc block_arrival {clock} {
    expr {[pin_arrival [[block_instance] getName]/$clock] + [dict get $::env(BLOCK_CLOCK_INSERTION) $clock]}
}

# Pads ahead of a load pin, at the load's cell. The clock cells are held
# against repair, and let go for the insertion only.
proc add_pads {load count name} {
    set inst [$::block findInst [file dirname $load]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set owner [$::block findInst [file dirname $load]]
        set driver [[[$owner findITerm [file tail $load]] getNet] getFirstOutput]
        set held [list $owner]
        if {$driver ne "NULL"} { lappend held [$driver getInst] }
        set touch [lmap cell $held { $cell isDoNotTouch }]
        foreach cell $held { $cell setDoNotTouch 0 }
        set pad [insert_buffer -load_pins [get_pins $load] -buffer_cell $::env(CLOCK_PAD_BUFFER) \
            -location [list [um $x] [um $y]] -buffer_name ${name}$index -net_name ${name}${index}_net]
        foreach cell $held value $touch { $cell setDoNotTouch $value }
        $pad setDoNotTouch 1
        set load [$pad getName]/A
    }
}

# For each clock the aim is the latest of the block's registers and the
# groups' means; an early one gets pads, one step of delay each
proc balance {round} {
    set lines {}
    foreach clock {clk reg_clk} {
        set aim [block_arrival $clock]
        set means {}
        foreach {group_clock group pattern} $::env(CLOCK_GROUPS) {
            if {$group_clock ne $clock} { continue }
            set mean [mean_arrival [group_pins $pattern]]
            dict set means $group $mean
            set aim [expr {max($aim, $mean)}]
        }
        set block_pads [expr {int(($aim - [block_arrival $clock]) / $::env(CLOCK_PAD_STEP) + 0.5)}]
        lappend lines [format "clock_block_%s aim %.3f arrival %.3f pads %d" $clock $aim [block_arrival $clock] $block_pads]
        add_pads [[block_instance] getName]/$clock $block_pads eco${round}_block_${clock}_pad
        dict for {group mean} $means {
            set pads [expr {int(($aim - $mean) / $::env(CLOCK_PAD_STEP) + 0.5)}]
            lappend lines [format "clock_group_%s aim %.3f mean %.3f pads %d" $group $aim $mean $pads]
            add_pads [[group_root $group] getName]/A $pads eco${round}_${group}_clock_pad
        }
    }
    foreach line $lines { puts "eco round $round: $line" }
    return $lines
}

proc remove_fill {} {
    set masters [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $masters} { odb::dbInst_destroy $inst }
    }
}

# Legal places for the new cells alone, then the changed nets routed again
proc route_changes {cells nets} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
                && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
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
        -output_drc $::flow_dir/reports/4_3_eco_drc.rpt \
        -verbose 1
    return $rewired
}

proc balanced {} {
    foreach clock {clk reg_clk} {
        set block [block_arrival $clock]
        foreach {group_clock group pattern} $::env(CLOCK_GROUPS) {
            if {$group_clock eq $clock && abs([mean_arrival [group_pins $pattern]] - $block) > $::env(CLOCK_TOLERANCE)} {
                return 0
            }
        }
    }
    return 1
}

read_extraction round0
set lines [list "before [join [timing_lines] {, }]"]

# Round 1 balances the clocks alone; later rounds mend slew, load and hold
# on the wires that the balance left
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set clocks [expr {$round == 1 && ![balanced]}]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set hold [expr {$round > 1 && ([worst_slack -min] < $::env(HOLD_SLACK_MARGIN_ECO) || $limits > 0)}]
    if {$round > 1 && !$hold} { break }
    if {!$clocks && !$hold} { continue }
    set cells [cell_state]
    set nets [net_state]
    remove_fill
    global_route -start_incremental
    if {$clocks} {
        lappend lines {*}[balance $round]
    } else {
        if {$limits > 0} {
            repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
            lappend lines "round $round slew and load repaired: $limits"
        }
        set barred [get_lib_cells $::env(HOLD_BARRED_BUFFERS)]
        set_dont_use $barred
        set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN_ECO)
        lappend lines "round $round hold_cells [repair_hold none]"
        unset_dont_use $barred
    }
    lappend lines "round $round rewired [route_changes $cells $nets]"
    read_extraction round$round
    lappend lines "round $round [join [timing_lines] {, }]"
}
foreach line $lines { puts "eco: $line" }

set violations [detailed_route_num_drvs]
check_antennas -report_file $::flow_dir/reports/4_3_eco_antenna.rpt
stage_report {*}$lines "router_violations $violations" "antenna_nets [ant::antenna_violation_count]"
save_stage
if {$violations > 0} {
    error "the routed fix ended with $violations violations"
}
