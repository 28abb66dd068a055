# Writes a copy of a DEF with spares with one fault, for the spare check to reject
source flow/settings/common.tcl
source [expr {[info exists ::env(SPARE_SETTINGS)] ? $::env(SPARE_SETTINGS) : "flow/settings/spares.tcl"}]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_VIEWS)/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

set spares {}
set logic_net NULL
set clock_net NULL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0} {
        if {![string match *tie $name]} { lappend spares $inst }
        continue
    }
    if {[string match *conb* [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set pin [[$iterm getMTerm] getName]
        if {$logic_net eq "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} { set logic_net $net }
        if {$clock_net eq "NULL" && $pin eq "CLK"} { set clock_net $net }
    }
}
if {[llength $spares] == 0} { error "no spares in $::env(CHECK_DEF)" }

proc first_pin {pins} {
    foreach inst $::spares {
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
        }
    }
    error "no spare has a connected pin among $pins"
}

proc move {iterm net} {
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}

proc island {inst} {
    set rest [string range [$inst getName] [string length $::prefix] end]
    if {![regexp {^(g[0-9]{2}_[0-9]{2}|s[0-9]+|f[0-9]+)_} $rest -> place]} { return "" }
    return $::prefix${place}_
}

# Grid island nearest the core centre
proc middle_island {} {
    set core [$::block getCoreArea]
    set x0 [expr {([$core xMin] + [$core xMax]) / 2}]
    set y0 [expr {([$core yMin] + [$core yMax]) / 2}]
    set best 1e18
    foreach inst $::spares {
        set island [island $inst]
        if {[string first $::prefix $island] != 0 || [string index $island [string length $::prefix]] ne "g"} { continue }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x0) + abs([$box yMin] - $y0)}]
        if {$distance < $best} {
            set best $distance
            set found $island
        }
    }
    return $found
}

switch $::env(FAULT) {
    island {
        # one grid island taken out with its tie and nets
        set island [middle_island]
        puts "removing $island"
        foreach inst [$block getInsts] {
            if {[string first $island [$inst getName]] == 0} { odb::dbInst_destroy $inst }
        }
        foreach net [$block getNets] {
            if {[string first $island [$net getName]] == 0} { odb::dbNet_destroy $net }
        }
    }
    input_logic {
        # a spare input moved from its tie to a logic net
        move [first_pin {A A1 D}] $logic_net
    }
    input_floating {
        # a spare input left open
        set iterm [first_pin {B A2 GATE}]
        puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] disconnected"
        $iterm disconnect
    }
    kind_short {
        # one spare of the mix's last kind taken out of its island
        set kind [lindex $::env(SPARE_MIX) end-1]
        foreach inst $spares {
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$kind"} {
                puts "removing [$inst getName]"
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    clock {
        # a spare flop clocked by the design's clock
        move [first_pin CLK] $clock_net
    }
    reset {
        # a spare flop's reset tied low, which holds it in reset
        set iterm [first_pin RESET_B]
        set tie [$block findInst [island [$iterm getInst]]tie]
        move $iterm [[$tie findITerm LO] getNet]
    }
    output {
        # a spare output joined to a logic net
        foreach inst $spares {
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    puts "[$inst getName]/[[$candidate getMTerm] getName] connected to [$logic_net getName]"
                    $candidate connect $logic_net
                    break
                }
            }
            break
        }
    }
    none {
        # every spare and tie taken out
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] == 0} { odb::dbInst_destroy $inst }
        }
    }
    default { error "unknown fault $::env(FAULT)" }
}
write_def $::env(FAULTY_DEF)
