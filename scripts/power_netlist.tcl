# Gate netlist of a stage database for the power run, and the driver of each
# net (POWER_DB, POWER_NETLIST, POWER_DRIVERS)
source flow/settings/common.tcl

read_db $::env(POWER_DB)
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $::env(POWER_NETLIST)

# Net, then the driving instance and pin, or - and the input port
set file [open $::env(POWER_DRIVERS) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            break
        }
    }
    foreach bterm [$net getBTerms] {
        if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
            set driver "- [$bterm getName]"
        }
    }
    if {$driver ne ""} {
        puts $file "[$net getName] $driver"
    }
}
close $file
