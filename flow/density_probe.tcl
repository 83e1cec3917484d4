# ============================================================================
# density_probe.tcl : the logic alone, placed at a set density and routed
# globally on the block's layers, to find the density at which the netlist
# routes on met1 to met4 under the block's power grid
# ============================================================================
#
# PROBE_DENSITY is the share of the core that the synthesized standard
# cells take. The SRAMs are taken out (their nets stay), the core is an
# open rectangle of the block's aspect with the block's rails and straps,
# and placement, repair of slew and load, legalization and the global
# route follow the block's settings. Nothing of this run enters the layout.

set input_db ""
source flow/setup.tcl
source flow/congestion_tiles.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set density $::env(PROBE_DENSITY)

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        odb::dbInst_destroy $inst
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set aspect [expr {$die_width / $die_height}]
set core_h [expr {sqrt($cell_area / $density / $aspect)}]
set core_w [expr {$core_h * $aspect}]
puts [format "Probe: %.0f um2 of cells at %.0f%% in a core of %.1f x %.1f um" $cell_area [expr {100 * $density}] $core_w $core_h]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_w + 2 * $core_margin}] [expr {$core_h + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_w + $core_margin}] [expr {$core_h + $core_margin}]] \
    -site $site_name
source $platform_dir/make_tracks.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
tapcell -distance $tap_distance -tapcell_master $tap_master

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -spacing $met5_spacing \
    -pitch $met5_pitch -offset 13.3 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}
pdngen -dont_add_pins

global_placement -routability_driven -density [expr {min(0.95, $density + 0.05)}]
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement

set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNATIE} && ![$master isFiller]} {
        set placed [expr {$placed + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
puts [format "Probe: placed %.0f um2, %.1f%% of the core" $placed [expr {100.0 * $placed / ($core_w * $core_h)}]]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion_file $flow_dir/reports/probe_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file -verbose
report_congestion_tiles $congestion_file $flow_dir/reports/probe_tiles.txt 100 0
