# Block abstract against the block's ports, run by OpenROAD from mk/views.mk
source flow/settings/common.tcl

set design $::env(DESIGN_NAME)
set signal_layers {met1 met2 met3 met4}
set supply_layer met5

# Ports of the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_VIEWS)/$macro.lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design
set ports {}
foreach port [[ord::get_db_block] getBTerms] {
    dict set ports [$port getName] [$port getIoType]
}
if {[dict size $ports] == 0} {
    error "$::env(VIEWS_NETLIST) gives $design no ports"
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# The abstract comes in as a library of its own
set lef $::env(VIEWS_LEF)
set libraries_before [[ord::get_db] getLibs]
if {[catch {read_lef -library $lef} message]} {
    fail "$lef: $message"
}
set master NULL
foreach library [[ord::get_db] getLibs] {
    if {$library ni $libraries_before} { set master [$library findMaster $design] }
}
if {$master eq "NULL"} {
    fail "$lef: no macro $design"
} else {
    set pins {}
    foreach term [$master getMTerms] {
        set layers {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
            }
        }
        dict set pins [$term getName] [list [$term getIoType] [$term getSigType] [dict keys $layers]]
    }

    # Signal pins: every port, on the signal layers only
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "$lef: no pin $name"
            continue
        }
        lassign [dict get $pins $name] pin_direction type layers
        if {$pin_direction ne $direction} {
            fail "$lef: $name is $pin_direction, the block's port is $direction"
        }
        if {[llength $layers] == 0} {
            fail "$lef: $name has no shape"
        }
        foreach layer $layers {
            if {$layer ni $signal_layers} { fail "$lef: $name has a shape on $layer" }
        }
    }

    # Supply pins: VDD and VSS with shapes on the grid's top straps
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name]} {
            fail "$lef: no supply pin $name"
            continue
        }
        lassign [dict get $pins $name] pin_direction pin_type layers
        if {$pin_type ne $type} { fail "$lef: $name is $pin_type, not $type" }
        if {$supply_layer ni $layers} { fail "$lef: $name has no shape on $supply_layer" }
    }
    dict for {name values} $pins {
        if {![dict exists $ports $name] && $name ni {VDD VSS}} { fail "$lef: pin $name is no port of the block" }
    }
    puts [format "%s: %d pins, %.2f x %.2f um" $lef [dict size $pins] \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

if {$failures} {
    puts "abstract: $failures failures"
    exit 1
}
puts "abstract: every port present, signals on [join $signal_layers {, }], supplies on $supply_layer"
