# ============================================================================
# eco.tcl : timing repair on the routed design
# ============================================================================

set input_db         $::env(FLOW_DIR)/6_route.odb
set corners          {slow fast}
set modes            {func shift}
set clock_tree_built 1
source flow/setup.tcl

set_thread_count $route_thread_count
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $rc_rules

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Repair
# ============================================================================

remove_fillers
file delete -force $flow_dir/reports/7_eco_drc.rpt

# The layout tool's own routed repair is used where the hooks give it;
# otherwise the repair runs on an incremental global route, and the nets
# that it touches are routed again in detail
if {[info commands repair_routed_design] ne ""} {
    repair_routed_design $hold_margin $rc_rules $rc_rules_min $modes $flow_dir/reports/7_eco_drc.rpt \
        [list -slew_margin $slew_margin -cap_margin $cap_margin]
} else {
    source flow/eco_plain.tcl
}

# A last pass of the router routes what is left open and writes the
# violations that remain
detailed_route \
    -output_drc $flow_dir/reports/7_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

check_antennas

# ============================================================================
# Fill and save
# ============================================================================

filler_placement $filler_cells
global_connect
check_placement

# The placement fences have served their purpose and are no part of the
# block that integration receives
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db      $flow_dir/7_eco.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $rc_rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
