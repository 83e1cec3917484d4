# ============================================================================
# cts.tcl : clock gates, clock trees and repair
# ============================================================================

set input_db $::env(FLOW_DIR)/3_place.odb
set corners  {slow fast}
set modes    {func shift}
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Regional gates and clock muxes
# ============================================================================

# Centre of the cells on a net, less the given instance
proc load_centre {net skip} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || [$iterm isOutputSignal]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Each regional gate goes to the centre of its leaves, so the trunk ends
# where the leaf tree starts
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
        continue
    }
    set centre [load_centre [[$inst findITerm GCLK] getNet] $inst]
    if {$centre eq ""} {
        error "regional gate [$inst getName] drives nothing"
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    puts [format "Regional gate %-36s at %8.1f %8.1f" [$inst getName] \
              [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
}

# A clock mux stands beside its functional clock port
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $mux_master} {
        continue
    }
    set net [[$inst findITerm A0] getNet]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        continue
    }
    lassign [$port getFirstPinLocation] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Clock mux %-40s beside %s" [$inst getName] [$port getName]]
}

detailed_placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $gate_master $mux_master]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Clock trees
# ============================================================================

set_placement_padding -masters $tie_master -left 1 -right 1

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3 > $flow_dir/reports/4_cts_skew.txt

# ============================================================================
# Repair in both modes at both corners
# ============================================================================

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/reports/4_cts_func_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $flow_dir/reports/4_cts_func_hold_paths.txt

# ============================================================================
# Save
# ============================================================================

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
