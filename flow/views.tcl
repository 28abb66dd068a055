# Hand-off views of the routed block: abstract, timing model or constraints (VIEW)
source flow/common.tcl
source flow/settings/views.tcl

set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set routed $flow_dir/$design.odb

switch $::env(VIEW) {
    abstract {
        read_db $routed

        # Every routing layer is taken whole, so the top routes round the block
        # and reaches its pins from the edge only.
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    }

    model {
        # Only this corner is loaded. With several, every view takes the slow
        # corner's clock-to-output and hides hold at the top.
        set corner $::env(VIEW_CORNER)
        set ::env(CORNERS) $corner
        set ::env(LIB_$corner) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        read_libraries
        read_db $routed

        # Parasitics from the layout corner's extraction, else extracted here
        set spef $views_dir/${design}__$corner.spef
        if {[info exists ::env(VIEW_FLOW_CORNER_$corner)]} {
            file copy -force $flow_dir/${design}_$::env(VIEW_FLOW_CORNER_$corner).spef $spef
            file mtime $spef [clock seconds]
        } else {
            extract_layout $flow_dir/$design.def $::env(VIEW_RC_RULES_$corner) $spef
        }
        read_spef $spef

        # Func mode, from a copy of the SDC without the input driving cell,
        # which would otherwise be counted into every arc of the model
        set ::clock_tree_built 1
        set ::env(SIGNOFF_MODE) func
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]

        report_checks -path_delay max -digits 3 > $views_dir/logs/model_$corner.paths
        report_checks -path_delay min -digits 3 >> $views_dir/logs/model_$corner.paths
        write_timing_model -library_name ${design}_$corner $views_dir/${design}__$corner.lib
    }

    constraints {
        # Both layout corners, as the flow times the block, so that each port
        # budget refers to the register nearest the mean clock arrival
        set mode $::env(VIEW_MODE)
        read_libraries
        read_db $routed
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $flow_dir/${design}_$corner.spef
        }

        set ::clock_tree_built 1
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]

        write_sdc $views_dir/$design.$mode.sdc
    }

    default {
        error "unknown VIEW '$::env(VIEW)'"
    }
}
