# ============================================================================
# report.tcl : timing of one stage in one mode
# ============================================================================

set stage    $::env(STAGE)
set mode     $::env(MODE)
set input_db $::env(FLOW_DIR)/$stage.odb
set modes    $mode
set free_test_ports 0

# Stages from the clock tree on are timed at both corners on built clocks
if {[regexp {^[4-9]_} $stage]} {
    set corners          {slow fast}
    set clock_tree_built 1
}
source flow/setup.tcl

set prefix $flow_dir/reports/${stage}_$mode

# A routed stage is extracted twice, as sign-off does: with the maximum
# rules for setup at the slow corner and the minimum ones for hold at the
# fast corner
set routed [regexp {_(route|eco)$} $stage]
if {[string match *groute* $stage]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -global_routing
} elseif {$routed} {
    extract_parasitics -ext_model_file $rc_rules_min
    write_spef $prefix.min.spef
    read_spef $prefix.min.spef
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    report_checks -path_delay min -group_path_count 10 -digits 3 > $prefix.hold_paths.txt
    extract_parasitics -ext_model_file $rc_rules
    write_spef $prefix.max.spef
    read_spef $prefix.max.spef

    # A hold path that the maximum extraction makes worse, one whose clock
    # wire is long, is the one reported
    if {[worst_slack -min] < $hold_wns} {
        report_checks -path_delay min -group_path_count 10 -digits 3 > $prefix.hold_paths.txt
    }
} else {
    estimate_parasitics -placement
}

check_setup -verbose > $prefix.check_setup.txt

if {!$routed} {
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    report_checks -path_delay min -group_path_count 10 -digits 3 > $prefix.hold_paths.txt
}

set report [open $prefix.summary.txt w]
puts $report [format "%-12s %-8s %10s %12s %10s %12s" stage mode setup_wns setup_tns hold_wns hold_tns]
puts $report [format "%-12s %-8s %10.3f %12.3f %10.3f %12.3f" $stage $mode \
                  [worst_slack -max] [total_negative_slack -max] \
                  [expr {min($hold_wns, [worst_slack -min])}] \
                  [expr {min($hold_tns, [total_negative_slack -min])}]]
close $report

report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew capacitance fanout} > $prefix.setup_paths.txt
set channel [open $prefix.summary.txt]
puts [read $channel]
close $channel
set channel [open $prefix.check_setup.txt]
puts [read $channel]
close $channel
