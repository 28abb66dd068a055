# Boundary slack of the trial top in one mode and corner, flat or through the block's model, run from mk/flat_timing.mk

set side $::env(FLAT_SIDE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set table $::env(FLAT_TABLE)
set top sinopia_trial_top
set block u_dbc
if {$side ni {flat model}} {
    error "unknown FLAT_SIDE '$side'"
}

# Boundary groups: name, block pins, clock, the top stage at the far end
set groups {
    vin         {vin_*}                                 clk     u_receiver
    vout        {vout_*}                                clk     u_formatter
    reg_inputs  {reg_req reg_we reg_addr* reg_wdata*}   reg_clk u_host
    reg_outputs {reg_ack reg_rdata*}                    reg_clk u_host
}

# Libraries and netlists
foreach file $::env(FLAT_CELL_LIBERTY) {
    read_liberty $file
}
if {$side eq "flat"} {
    foreach file $::env(FLAT_SRAM_LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(FLAT_BLOCK_NETLIST)
} else {
    read_liberty $::env(FLAT_BLOCK_LIBERTY)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

# Parasitics
# Without the top's extraction only the block's side of each boundary net is
# annotated, and every table line says so.
set top_spef [string trim $::env(FLAT_TOP_SPEF)]
if {$top_spef ne ""} {
    read_spef $top_spef
    set top_parasitics extracted
} else {
    set top_parasitics none
}
if {$side eq "flat"} {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# Constraints of the mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_TOP_SDC)

# The block's cells take the derates of the block's own constraints, which
# its model already carries. The top's derates on the block's instance are
# written for the model, and flat they reach every cell inside it and outrank
# a library cell's, so they are set again here from the block's constraints:
# its global derates on cell delays, none on register checks, and the
# typical-only SRAMs' on each macro instance.
if {$side eq "flat"} {
    set handle [open $::env(FLAT_BLOCK_SDC)]
    set block_sdc [read $handle]
    close $handle
    foreach edge {early late} {
        if {![regexp -line "^set_timing_derate -$edge (\\S+)\$" $block_sdc -> factor]} {
            error "$::env(FLAT_BLOCK_SDC) sets no global -$edge derate"
        }
        set_timing_derate -cell_delay -$edge $factor [get_cells $block]
    }
    set_timing_derate -cell_check -late 1.0 [get_cells $block]
    source constraints/sram_derate.tcl
    set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
    if {[llength $srams] != 8} {
        error "[llength $srams] SRAM instances in $block, not 8"
    }
    set_timing_derate -cell_delay -early $sram_fast_derate $srams
    set_timing_derate -cell_delay -late $sram_slow_derate $srams
    set_timing_derate -cell_check -late $sram_slow_derate $srams
}
set_propagated_clock [all_clocks]

# Block pins that a SPEF joins: ports of the block's own (instance empty), or
# pins of the instance in the top's
proc spef_pins {file instance} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set name $instance
    if {$instance ne "" && [regexp -line "^(\\*\\d+) [string map {. \\.} $instance]\$" $text -> index]} {
        set name $index
    }
    set found {}
    if {$instance eq ""} {
        foreach {line pin} [regexp -all -line -inline {^\*P (\S+) } $text] { dict set found [string map {\\ ""} $pin] 1 }
    } else {
        foreach {line pin} [regexp -all -line -inline "^\\*I [string map {* \\*} $name]:(\\S+) " $text] {
            dict set found [string map {\\ ""} $pin] 1
        }
    }
    return $found
}

# Every boundary net must carry parasitics, on both sides of the block pin
# once the top's extraction is read, else the block's side in the flat run.
# The timer's annotation report does not see a missing half behind the block
# pin, so each SPEF is also searched for it.
set boundary_pins [get_pins [lmap {group patterns clock stage} $groups { lmap pattern $patterns { string cat $block/ $pattern } }]]
set joined {}
if {$side eq "flat"} {
    dict set joined $::env(FLAT_BLOCK_SPEF) [spef_pins $::env(FLAT_BLOCK_SPEF) ""]
}
if {$top_spef ne ""} {
    dict set joined $top_spef [spef_pins $top_spef $block]
}
dict for {file pins} $joined {
    foreach pin $boundary_pins {
        set name [string map {\\ ""} [file tail [get_full_name $pin]]]
        if {![dict exists $pins $name]} { error "$file has no parasitics at [get_full_name $pin]" }
    }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {$section ne "" && [string trim $line] ne ""} {
        dict set unannotated [string trim $line] $section
    }
}
foreach pin $boundary_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [get_full_name $driver]
        if {![dict exists $unannotated $name]} { continue }
        set state [dict get $unannotated $name]
        if {$top_parasitics ne "none" || ($side eq "flat" && $state eq "none")} {
            error "the net of [get_full_name $pin] has [expr {$state eq "none" ? "no" : "partial"}] parasitics at $name"
        }
    }
}

# Worst path through each block pin, setup and hold
proc pin_path {pin delay} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} { continue }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set clocks [lmap end {startpoint_clock endpoint_clock} { get_name [get_property $path $end] }]
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] [join $clocks >]]
        }
    }
    return $worst
}

file mkdir [file dirname $table]
set file [open $table.new w]
set source [expr {$side eq "flat" ? $::env(FLAT_BLOCK_SPEF) : $::env(FLAT_BLOCK_LIBERTY)}]
puts $file "# $side $mode $corner top=$::env(FLAT_TOP_SOURCE) top_parasitics=$top_parasitics block=$source"
set count 0
foreach {group patterns clock stage} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $block/ $pattern }]]
    if {[llength $pins] == 0} {
        error "no pin of $block matches $patterns"
    }
    foreach pin [lsort -dictionary [lmap pin $pins { get_full_name $pin }]] {
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set worst [pin_path $pin $delay]
            if {$worst eq ""} {
                puts $file [join [list $group [file tail $pin] $check none - - - $stage $clock] \t]
            } else {
                lassign $worst slack start end clocks
                puts $file [join [list $group [file tail $pin] $check [format %.4f $slack] $start $end $clocks $stage $clock] \t]
            }
            incr count
        }
    }
}
close $file
file rename -force $table.new $table
puts "$side $mode $corner: $count pin checks written to $table (top parasitics: $top_parasitics)"

# Clock arrival of the top's registers against the mean of the block's own
# registers (SRAMs and clock gates left out), each pin midway between its
# early and late arrival, for each clock
if {$side eq "flat"} {
    set file [open [file rootname $table]_clock.tsv w]
    puts $file "# $mode $corner clock arrival against the block's mean register arrival"
    foreach clock {clk reg_clk} {
        set block_times {}
        set top_times {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string match sky130_sram_* [get_property $cell ref_name]]} { continue }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "no clock arrival at [get_full_name $pin]"
            }
            set time [expr {($early + $late) / 2.0}]
            if {[string match $block/* [get_full_name $pin]]} {
                lappend block_times $time
            } else {
                lappend top_times [list [get_full_name $pin] $time]
            }
        }
        if {![llength $block_times] || ![llength $top_times]} {
            error "clock $clock reaches [llength $block_times] block and [llength $top_times] top registers"
        }
        set mean [expr {[tcl::mathop::+ {*}$block_times] / [llength $block_times]}]
        set worst 0.0
        set worst_pin ""
        foreach entry $top_times {
            lassign $entry pin time
            if {abs($time - $mean) >= abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_pin $pin
            }
        }
        set pin [get_pins $block/$clock]
        set at_pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        puts $file [join [list $clock [llength $block_times] [format %.4f $mean] [llength $top_times] [format %.4f $worst] $worst_pin [format %.4f $at_pin]] \t]
    }
    close $file
}
