# ============================================================================
# congestion.tcl : global-route overflow by area of the floorplan
# ============================================================================

# Overflow of the array channels, the gap between the bank rows and the
# whole die, from a congestion report, and the count of nets that must pass
# a channel
proc report_congestion_areas {congestion_file report_file} {
    # Channels between the bank columns and between the rows, from the placed
    # banks
    set columns {}
    set rows    {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} {
            continue
        }
        set box [$inst getBBox]
        dict set columns [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]
        dict set rows    [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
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
    dict set areas whole_die [list 0 0 $::die_width $::die_height]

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

    set report [open $report_file w]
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
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set above 0
        set below 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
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

    set channel [open $report_file]
    puts [read $channel]
    close $channel
}
