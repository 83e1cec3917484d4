# ============================================================================
# track_cost.tcl : routing resources that the power grid and the macros take
# ============================================================================
#
# TRACK_COST_CASE is one of:
#   full      the placement as built
#   no_grid   the power grid's wires and vias taken out
#   no_macros the grid and the macros taken out (their nets stay)
# Global routing runs with no layer adjustment, so that its resource table
# gives the tracks that remain; the difference between cases is the cost.

set input_db $::env(FLOW_DIR)/3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set case $::env(TRACK_COST_CASE)

if {$case in {no_grid no_macros}} {
    foreach name [list $power_net $ground_net] {
        foreach swire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
if {$case eq "no_macros"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.0
global_route -allow_congestion -verbose -congestion_report_file $flow_dir/reports/track_cost_$case.rpt
