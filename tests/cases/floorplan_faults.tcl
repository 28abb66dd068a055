# Writes a copy of a placed DEF with one fault, for the floorplan check to reject
source flow/settings/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_VIEWS)/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc first_macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    error "no macro matches $pattern"
}

switch $::env(FAULT) {
    orientation {
        # LB_R turned with its read port toward the die edge
        set inst [first_macro *u_resampler_r*u_line_buffer*]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
    pin_side {
        # a left-eye input moved to the north edge
        set port [$block findBTerm {vin_l_y[0]}]
        set die [$block getDieArea]
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set width [$box getDX]
                set height [$box getDY]
            }
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        odb::dbBox_create $pin [[$block getTech] findLayer met2] $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
        $pin setPlacementStatus FIRM
    }
    keepout {
        # the hard halos dropped
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
        }
    }
    chain {
        # one scan flop taken out of its chain: its SCD tied to its own Q
        foreach inst [$block getInsts] {
            set scd [$inst findITerm SCD]
            if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
                set net [[$inst findITerm Q] getNet]
                $scd disconnect
                $scd connect $net
                break
            }
        }
    }
    supply {
        # one cell's power pin left off the grid
        foreach inst [$block getInsts] {
            set pin [$inst findITerm VPWR]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                $pin disconnect
                break
            }
        }
    }
    default { error "unknown fault $::env(FAULT)" }
}
write_def $::env(FAULTY_DEF)
