# Global placement
source flow/top/common.tcl
load_stage

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
global_placement -timing_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 \
    -random_seed $::env(PLACE_SEED)

# Input stage registers beside the block pins that they drive. A register
# between an input port and a block pin adds the same wire length anywhere on
# the straight way between the two, so the placer leaves it wherever weak
# pulls put it. Beside the block, the port's own wire carries the delay that
# the input's hold check asks for, which hold cells would otherwise add, and
# the register's short output keeps the block's setup.
proc place_input_stages {} {
    set block [ord::get_db_block]
    set macro [block_instance]
    set box [$macro getBBox]
    set halo [expr {round($::env(BLOCK_HALO) * [$block getDbUnitsPerMicron])}]
    set placed 0
    foreach pin [$macro getITerms] {
        if {[$pin getIoType] ne "INPUT" || [$pin getSigType] ne "SIGNAL"} { continue }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        # back from the pin through the buffers that timing-driven placement
        # put on the way, to the register
        set chain {}
        set register ""
        while {$net ne "NULL" && [llength $chain] < 4} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || $driver eq $macro} { break }
            lappend chain $driver
            if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
                set register $driver
                break
            }
            set inputs [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
            }]
            if {[llength $inputs] != 1} { break }
            set net [lindex $inputs 0]
        }
        if {$register eq ""} { continue }
        # a register whose data comes straight from an input port
        set from_port 0
        foreach iterm [$register getITerms] {
            set in [$iterm getNet]
            if {![$iterm isInputSignal] || $in eq "NULL"} { continue }
            foreach port [$in getBTerms] {
                if {[$port getIoType] eq "INPUT"} { set from_port 1 }
            }
        }
        if {!$from_port} { continue }
        set shape [$pin getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set west [expr {$x - [$box xMin]}]
        set east [expr {[$box xMax] - $x}]
        set south [expr {$y - [$box yMin]}]
        set north [expr {[$box yMax] - $y}]
        set nearest [tcl::mathfunc::min $west $east $south $north]
        if {$nearest == $west} {
            set x [expr {[$box xMin] - $halo - $width}]
            set y [expr {$y - $height / 2}]
        } elseif {$nearest == $east} {
            set x [expr {[$box xMax] + $halo}]
            set y [expr {$y - $height / 2}]
        } elseif {$nearest == $south} {
            set x [expr {$x - $width / 2}]
            set y [expr {[$box yMin] - $halo - $height}]
        } else {
            set x [expr {$x - $width / 2}]
            set y [expr {[$box yMax] + $halo}]
        }
        foreach inst $chain {
            $inst setLocation $x $y
        }
        incr placed
    }
    return $placed
}
set input_stages [place_input_stages]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/reports/2_1_gpl_paths.txt
stage_report {*}[timing_lines] "input_stages_placed $input_stages"
save_stage
