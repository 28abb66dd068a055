# Synthesis: gatesyn tools/synth.tcl OUT_DIR TOP RTL_FILES..

lassign $argv out_dir top
set rtl_files [lrange $argv 2 end]
if {$top eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR TOP RTL_FILES.."
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set sram_views [setting SRAM_VIEWS build/sram_views]
set dont_use_list [setting DONT_USE_LIST flow/dont_use.txt]
set sdc_file [setting SDC_FILE constraints/sinopia_dbc.sdc]
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_macros {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS 8]

# Libraries
# The slow corner comes first since it sets the units; the SRAM views are typical only.
read_liberty $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $sram_macros {
    read_liberty $sram_views/${macro}_TT_1p8V_25C.lib
}
# A hardened block (HARD_BLOCKS: its slow Liberty and LEF in pairs) stands as a cell
foreach {liberty lef} [setting HARD_BLOCKS ""] {
    read_liberty $liberty
}
read_lef $cell_kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_kit/lef/sky130_fd_sc_hd.lef
foreach macro $sram_macros {
    read_lef $sram_views/$macro.lef
}
foreach {liberty lef} [setting HARD_BLOCKS ""] {
    read_lef $lef
}

# Yield-approved cells
set handle [open $dont_use_list r]
set removed {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend removed $line
    }
}
close $handle
if {[llength $removed] < 100} {
    error "$dont_use_list lists only [llength $removed] cells"
}
set_dont_use $removed

# Registers as written
# Sign-off compares the netlist with the RTL register by register, so no register may be
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# Design
set parameters {}
if {[setting LUMA_TAPS ""] ne ""} {
    lappend parameters -parameter LUMA_TAPS=$::env(LUMA_TAPS)
}
# RTL settings from the design file (RTL_DEFINES)
foreach define [setting RTL_DEFINES ""] {
    lappend parameters -define $define
}
# Modules left as instances (BLACKBOXES), such as a hardened block that has no views yet
foreach module [setting BLACKBOXES ""] {
    lappend parameters -blackbox $module
}
read_rtl -top $top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims at a 10% late derate, 5% beyond the layout's, to leave room for placement and the tree
set_timing_derate -late 1.10

# Instantiated clock gates stay, including any whose enable is tied on
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth: [llength $clock_gates] clock gate instances held"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_check_types -violators > $out_dir/design_rules.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/$top.v
