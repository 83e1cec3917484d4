# ============================================================================
# layout_hooks.tcl : settings that only the layout tool takes
# ============================================================================

# Wire estimates from the extraction rules of the slow corner
set_extraction_rules_file $rc_rules

# Timing repair on a routed design, mode by mode: repair, route the changed
# nets and extract again, in rounds that are undone where they lose. Hold
# is judged on the minimum extraction rules, as at the fast corner, and
# setup then on the maximum ones, aiming at the setup margin, with the
# rounds that a narrow miss needs and any round that gains kept.
proc repair_routed_design {hold_margin setup_margin rules_max rules_min modes drc_file design_args} {
    set route_args [list -output_drc $drc_file]
    foreach mode $modes {
        set_mode $mode
        repair_routed_timing -hold_margin $hold_margin -route_args $route_args -design_args $design_args \
            -extract_args [list -ext_model_file $rules_min]
    }
    foreach mode $modes {
        set_mode $mode
        repair_routed_timing -skip_hold -setup_margin $setup_margin -more_rounds -all_gains \
            -route_args $route_args -design_args $design_args \
            -extract_args [list -ext_model_file $rules_max]
    }
    set_mode [lindex $modes 0]
}

# The router cures antenna violations on every net of the block as it ends,
# which on a routed release put a diode on a net that a late change did not
# touch. A late change's route cures them with metal bridges alone, which
# adds no cell, and is checked afterwards.
set change_route_args {-bridge_antennas}
