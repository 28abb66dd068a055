# Clock tree
source flow/common.tcl
source flow/settings/cts.tcl
load_stage

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_slew $::env(CTS_MAX_SLEW)

# A clock with only a few registers can be left without a tree; its port
# net then gets one buffer so that sign-off sees a built clock.
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set sinks 0
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
                incr sinks
            }
        }
        if {!$buffered && $sinks > 0} {
            set name [get_name $clock]
            puts "clock $name has no tree, so its port gets a buffer"
            insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUF) \
                -buffer_name ${name}_root_buffer -net_name ${name}_root
        }
    }
}

detailed_placement
check_placement

# The SDC is read again behind the tree for the port budgets
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $::flow_dir/reports/3_1_cts_skew.txt
report_clock_latency >> $::flow_dir/reports/3_1_cts_skew.txt
stage_report {*}[timing_lines]
save_stage
