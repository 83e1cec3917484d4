# ============================================================================
# congestion_breakdown.tcl : overflow by area and by density of a placement
# whose global route has been run (make place-congestion)
# ============================================================================

set input_db $::env(FLOW_DIR)/3_place.odb
source flow/setup.tcl
source flow/congestion_regions.tcl
source flow/congestion_tiles.tcl

set congestion_file $flow_dir/reports/3_place_congestion.rpt
report_congestion_regions $congestion_file $flow_dir/reports/3_place_congestion_regions.txt
report_congestion_tiles $congestion_file $flow_dir/reports/3_place_congestion_tiles.txt 100 $macro_halo
