# ============================================================================
# test_mode_repair.tcl : slew and load repair of the test mode net
# ============================================================================

# Test mode is held in both modes, so repair leaves its nets alone. It is
# set free for a repair of slew and load alone, and held again after it.
proc repair_test_mode_net {} {
    set_mode func
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    set_case_analysis 0 [get_ports test_mode]
    set_mode [lindex $::modes 0]
}

