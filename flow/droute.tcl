# ============================================================================
# droute.tcl : detailed route and fill
# ============================================================================

set input_db         $::env(FLOW_DIR)/5_groute.odb
set corners          {slow fast}
set modes            {func shift}
set clock_tree_built 1
source flow/setup.tcl

set_thread_count $route_thread_count

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
    -output_drc $flow_dir/reports/6_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

check_antennas

# ============================================================================
# Fill
# ============================================================================

filler_placement $filler_cells
global_connect
check_placement

# ============================================================================
# Save
# ============================================================================

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db $flow_dir/6_route.odb

extract_parasitics -ext_model_file $rc_rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
