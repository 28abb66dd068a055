# Power of a stage database with the workload's switching activity
source flow/common.tcl

# Typical corner, at which sign-off reports power. The wire rates scale the
# flow's slow-corner figures by the nominal to maximum ratio of the routed
# layout's extracted wire capacitance and resistance (runs/power_estimate.rst).
set ::env(CORNERS) tt
set ::env(LIB_tt) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set ::env(WIRE_RC_tt) $::env(POWER_WIRE_RC)

set ::env(STAGE_IN) $::env(POWER_DB)
if {$::env(POWER_TREE)} {
    load_stage -tree
} else {
    load_stage
}

# clk at the design file's period, at which the bench ran. A grade's period
# replaces the constraints' own, and only the clock waveform matters here.
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(POWER_PERIOD)) > 1e-4} {
    create_clock -name clk -period $::env(POWER_PERIOD) [get_ports clk]
    if {$::env(POWER_TREE)} {
        set_propagated_clock [get_clocks clk]
    }
}

# Wires: the placement estimate, a SPEF file, or the routed layout
# extracted with the nominal rules
switch $::env(POWER_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    spef {
        read_spef -corner tt $::env(POWER_SPEF)
    }
    nominal {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
        write_spef $::env(POWER_OUT)/nominal.spef
        read_spef -corner tt $::env(POWER_OUT)/nominal.spef
    }
    default {
        error "unknown POWER_PARASITICS '$::env(POWER_PARASITICS)'"
    }
}

if {![file exists $::env(POWER_SAIF)]} {
    error "no activity file $::env(POWER_SAIF)"
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

report_power -corner tt -format json -digits 6 > $::env(POWER_OUT)/power.json

# Nets by the origin of their driver's activity: the file, or the clock's
# own waveform, which the timer gives every pin of an ungated clock network
# ahead of a file
set annotated 0
set clocked 0
set missing {}
foreach driver [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]] {
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} { continue }
    set origin [lindex [get_property $driver activity] 2]
    if {$origin eq "saif"} {
        incr annotated
    } elseif {$origin eq "clock"} {
        incr clocked
    } else {
        lappend missing [get_full_name $net]
    }
}
set file [open $::env(POWER_OUT)/unannotated.txt w]
puts $file [join $missing \n]
close $file
set file [open $::env(POWER_OUT)/annotation.txt w]
puts $file "nets_annotated $annotated"
puts $file "nets_clock $clocked"
puts $file "nets_unannotated [llength $missing]"
puts $file "clock_period_ns [get_property [get_clocks clk] period]"
close $file
