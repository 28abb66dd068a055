# Session set-up of the trial top's stages: the block's flow procedures with the
# top's settings, and the block read from its views
source flow/common.tcl
source flow/top/settings.tcl

proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $::env(LIB_$corner)
        read_liberty -corner $corner $::env(BLOCK_LIB_$corner)
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(BLOCK_LEF)
}

proc block_instance {} {
    set inst [[ord::get_db_block] findInst $::env(BLOCK_INSTANCE)]
    if {$inst eq "NULL"} { error "no instance $::env(BLOCK_INSTANCE)" }
    return $inst
}

# Extraction as the block's flow does it, in a session set up for the top
proc extract_layout {def rules spef} {
    set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set script [string map [list @def $def @rules $rules @spef $spef] {
        source flow/top/common.tcl
        if {[catch {
            read_physical
            read_def {@def}
            set_cut_resistance
            extract_parasitics -ext_model_file {@rules}
            write_spef {@spef}
        } message]} {
            puts "Error: $message"
            exit 1
        }
        exit
    }]
    file mkdir $::flow_dir/logs
    set log $::flow_dir/logs/extract_[file rootname [file tail $spef]].log
    file delete $spef
    if {[catch {exec {*}$extractor -no_init -no_splash << $script >& $log}] || ![file isfile $spef]} {
        error "extraction of $def to $spef failed, see $log"
    }
}
