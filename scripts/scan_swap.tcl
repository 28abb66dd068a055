# Scan flop swap on the database: every flip-flop becomes its scan twin

# Scan twin of a flip-flop master, or an empty string for any other cell
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} $name -> library cell]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${library}s$cell]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    return $twin
}

proc scan_enable_net {} {
    set port [[ord::get_db_block] findBTerm scan_en]
    if {$port eq "NULL"} { error "no port scan_en" }
    return [$port getNet]
}

# The new cell keeps the old one's name, so names in the netlist and the
# constraints still match. SCD stays open until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [scan_enable_net]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} { continue }

        set name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend links [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $links {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    return $count
}
