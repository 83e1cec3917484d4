# ============================================================================
# place_congestion.tcl : global route of the placement, to judge a floorplan
# ============================================================================

set input_db $::env(FLOW_DIR)/3_place.odb
source flow/setup.tcl

set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# Same layers and derating as the global route after the clock tree, on the
# placement without clock trees, which the stage saves nothing of
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set congestion_file $flow_dir/reports/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file -verbose

source flow/congestion.tcl
report_congestion_areas $congestion_file $flow_dir/reports/3_place_congestion_areas.txt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
