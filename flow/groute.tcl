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
global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# ============================================================================
# Congestion by area
# ============================================================================

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Channels between the bank columns and between the rows, from the placed
# banks
set columns {}
set rows    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    dict set columns [microns [$box xMin]] [microns [$box xMax]]
    dict set rows    [microns [$box yMin]] [microns [$box yMax]]
}
set column_edges [lsort -real -stride 2 -index 0 $columns]
set row_edges    [lsort -real -stride 2 -index 0 $rows]
set array_y0 [lindex $row_edges 0]
set array_y1 [lindex $row_edges end]
set array_x0 [lindex $column_edges 0]
set array_x1 [lindex $column_edges end]

set areas {}
for {set i 1} {$i < [llength $column_edges] - 1} {incr i 2} {
    set x0 [lindex $column_edges $i]
    set x1 [lindex $column_edges [expr {$i + 1}]]
    dict set areas channel_[expr {($i + 1) / 2}] [list $x0 $array_y0 $x1 $array_y1]
}
dict set areas between_rows [list $array_x0 [lindex $row_edges 1] $array_x1 [lindex $row_edges 2]]
dict set areas whole_die [list 0 0 $die_width $die_height]

# Each marker of the congestion report is a gcell edge over its capacity,
# with the tracks that it lacks
set markers {}
set channel [open $congestion_file]
set text [read $channel]
close $channel
foreach {match over x0 y0 x1 y1} [regexp -all -inline \
        {congestion:([0-9]+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend markers [list $over [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

set report [open $flow_dir/reports/5_groute_areas.txt w]
puts $report [format "%-14s %9s %9s %9s %9s %9s %9s" area x0 y0 x1 y1 gcells overflow]
dict for {name box} $areas {
    lassign $box x0 y0 x1 y1
    set count 0
    set overflow 0
    foreach marker $markers {
        lassign $marker over x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr count
            incr overflow $over
        }
    }
    puts $report [format "%-14s %9.1f %9.1f %9.1f %9.1f %9d %9d" $name $x0 $y0 $x1 $y1 $count $overflow]
}

# Nets with pins both above and below the bank array must pass a channel
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set above 0
    set below 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$y > $array_y1} {
            set above 1
        } elseif {$y < $array_y0} {
            set below 1
        }
    }
    incr crossing [expr {$above && $below}]
}
puts $report ""
puts $report "Nets with pins above and below the bank array: $crossing"
close $report

set channel [open $flow_dir/reports/5_groute_areas.txt]
puts [read $channel]
close $channel

# ============================================================================
# Save
# ============================================================================

write_db $flow_dir/5_groute.odb
