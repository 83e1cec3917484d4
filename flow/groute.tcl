# ============================================================================
# groute.tcl : global route, antennas and congestion by area
# ============================================================================

set input_db         $::env(FLOW_DIR)/4_cts.odb
set corners          {slow fast}
set modes            {func shift}
set clock_tree_built 1
source flow/setup.tcl
source flow/test_mode_repair.tcl

set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# The route is kept even with overflow, so that the congestion report shows
# where it lies
set congestion_file $flow_dir/reports/5_groute_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file -verbose

# ============================================================================
# Antennas and timing on the global routes
# ============================================================================

repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_antennas

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_test_mode_net
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Placement repair once moved the MAC reset synchronizer's first stage onto
# the rst_mac_n port, ahead of the port's buffer. Only a port buffer of the
# flow counts (input_port_buffer, or clk_scan_port_buffer of the clock tree
# stage), so a port net with any other load gets one here. The clock ports
# feed their muxes and are left alone.
set port_buffer_cell sky130_fd_sc_hd__buf_4
set port_buffers     0
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
    set masters [lsort -unique [lmap cell $cells {get_property $cell ref_name}]]
    if {$mux_master in $masters} {
        continue
    }
    if {[llength $cells] == 1 && [string match *port_buffer* [get_full_name $cells]]} {
        continue
    }
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found x y
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer_cell \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name input_port_buffer -net_name input_port]
    set_dont_touch [list [get_full_name $buffer] [get_full_name $net]]
    puts "Port buffer on [get_full_name $port] ahead of [llength $cells] loads"
    incr port_buffers
}

# Repair on the global routes can leave a buffer whose loads it moved
# elsewhere, which the equivalence check refuses
source flow/sweep.tcl
sweep_dead_cells
detailed_placement

global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# ============================================================================
# Congestion by area
# ============================================================================

source flow/congestion.tcl
report_congestion_areas $congestion_file $flow_dir/reports/5_groute_areas.txt

# ============================================================================
# Save
# ============================================================================

write_db $flow_dir/5_groute.odb
