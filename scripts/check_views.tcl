# Timing views against the block's ports, run by OpenSTA from mk/views.mk

set design sinopia_dbc

# Test-mode pins that func mode holds by case analysis, so no arc starts there
set untimed {scan_en scan_mode}

# Ports of the netlist, bit by bit
foreach file $::env(REFERENCE_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
if {[dict size $ports] == 0} {
    error "$::env(VIEWS_NETLIST) gives $design no ports"
}
puts "netlist: [dict size $ports] ports"

if {[llength $::env(VIEWS_LIBERTY)] == 0} {
    error "VIEWS_LIBERTY names no timing view"
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

foreach file $::env(VIEWS_LIBERTY) {
    set names_before [lmap library [get_libs *] { get_name $library }]
    if {[catch {read_liberty $file} message]} {
        fail "$file: $message"
        continue
    }
    set library ""
    foreach name [lmap library [get_libs *] { get_name $library }] {
        if {$name ni $names_before} { set library $name }
    }
    if {$library eq "" || [get_lib_cells -quiet $library/$design] eq ""} {
        fail "$file: no cell $design"
        continue
    }

    # Pins bit by bit, with their directions
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} { continue }
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "$file: no pin $name"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "$file: $name is [dict get $pins $name], the block's port is $direction"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} { fail "$file: pin $name is no port of the block" }
    }

    # Every port but the held test pins takes part in an arc
    set timed {}
    set cell [[sta::find_liberty $library] find_liberty_cell $design]
    foreach arcs [$cell timing_arc_sets] {
        foreach end [list [$arcs from] [$arcs to]] {
            if {$end ne "NULL"} { dict set timed [$end name] 1 }
        }
    }
    dict for {name direction} $ports {
        if {$name ni $untimed && [dict exists $pins $name] && ![dict exists $timed $name]} {
            fail "$file: no arc at $name"
        }
    }
    puts "$file: library $library, [dict size $pins] pins, [llength [$cell timing_arc_sets]] arc sets"
}

if {$failures} {
    puts "timing views: $failures failures"
    exit 1
}
puts "timing views: every port present and timed in [llength $::env(VIEWS_LIBERTY)] views"
