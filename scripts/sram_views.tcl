#!/usr/bin/env tclsh
# Run-time copies of the SRAM views: usage tclsh scripts/sram_views.tcl [OUT_DIR]

set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/sram_views"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.tmp $path
}

file mkdir $out_dir

foreach macro $macros {
    # LEF with an antenna gate area on every input pin
    # The kit's LEF states no antenna values, so the router would never
    # protect the nets that end on these pins.
    set lines {}
    set inputs 0
    foreach line [split [read_text $kit/lef/$macro.lef] "\n"] {
        if {[regexp {ANTENNA} $line]} {
            error "$macro.lef already has antenna values; the edit is no longer needed"
        }
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr inputs
        }
    }
    if {$inputs < 20} {
        error "$macro.lef: only $inputs input pins found"
    }
    write_text $out_dir/$macro.lef [join $lines "\n"]

    # Liberty without the 0.04 ns pin limit
    # No cell of the kit drives 0.04 ns at the slow corner, so the limit
    # would stop repair; the SDC holds these pins to its own limit instead.
    set lib_name ${macro}_TT_1p8V_25C.lib
    set lines {}
    set removed 0
    foreach line [split [read_text $kit/lib/$lib_name] "\n"] {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr removed
            continue
        }
        lappend lines $line
    }
    if {$removed == 0} {
        error "$lib_name: no 0.04 ns max_transition found"
    }
    write_text $out_dir/$lib_name [join $lines "\n"]

    puts "$macro: $inputs input pins given an antenna area, $removed pin limits removed"
}
