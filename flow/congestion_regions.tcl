# ============================================================================
# congestion_regions.tcl : global-route overflow and placed density by area
# of the floorplan
# ============================================================================

# Areas: the regions of the plan (region_boxes in config.tcl), each gap
# between two neighbouring banks of a row, the gap between the bank rows, a
# 50 um ring round the PSDU buffer and one round the keep-out. Areas may
# overlap (the rings lie in the bands). For each: its free area (core less
# macros with halos and the keep-out), the standard-cell area whose centres
# lie in it, and the tracks lacking on its gcell edges by direction.
proc report_congestion_regions {congestion_file report_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set um    [expr {1.0 / $dbu}]

    set banks {}
    set blocked {}
    set psdu {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set b [list [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] [expr {[$box xMax] * $um}] [expr {[$box yMax] * $um}]]
        lassign $b x0 y0 x1 y1
        lappend blocked [list [expr {$x0 - $::macro_halo}] [expr {$y0 - $::macro_halo}] \
                             [expr {$x1 + $::macro_halo}] [expr {$y1 + $::macro_halo}]]
        if {[$master getName] eq $::bank_master} {
            lappend banks $b
        } else {
            set psdu $b
        }
    }
    set keepout [list 0.0 [expr {$::die_height - $::keepout_height}] $::keepout_width $::die_height]
    lappend blocked $keepout
    set array_box [list [tcl::mathfunc::min {*}[lmap b $banks {lindex $b 0}]] \
                        [tcl::mathfunc::min {*}[lmap b $banks {lindex $b 1}]] \
                        [tcl::mathfunc::max {*}[lmap b $banks {lindex $b 2}]] \
                        [tcl::mathfunc::max {*}[lmap b $banks {lindex $b 3}]]]

    # Rows of banks by their lower edge, gaps between neighbours in a row,
    # and the gap between two rows over the array's width
    set areas {}
    foreach {name boxes} $::region_box_table {
        dict set areas $name $boxes
    }
    set rows {}
    foreach b $banks {
        dict lappend rows [format %.1f [lindex $b 1]] $b
    }
    set row_keys [lsort -real [dict keys $rows]]
    set row_index 0
    foreach key $row_keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        for {set k 1} {$k < [llength $row]} {incr k} {
            lassign [lindex $row [expr {$k - 1}]] ax0 ay0 ax1 ay1
            lassign [lindex $row $k] bx0 by0 bx1 by1
            dict set areas "gap_r${row_index}_$k" [list [list $ax1 [expr {min($ay0, $by0)}] $bx0 [expr {max($ay1, $by1)}]]]
        }
        incr row_index
    }
    for {set k 1} {$k < [llength $row_keys]} {incr k} {
        set lower [dict get $rows [lindex $row_keys [expr {$k - 1}]]]
        set upper [dict get $rows [lindex $row_keys $k]]
        set y0 [tcl::mathfunc::max {*}[lmap b $lower {lindex $b 3}]]
        set y1 [tcl::mathfunc::min {*}[lmap b $upper {lindex $b 1}]]
        if {$y1 > $y0} {
            dict set areas "between_rows_$k" [list [list [lindex $array_box 0] $y0 [lindex $array_box 2] $y1]]
        }
    }
    if {$psdu ne ""} {
        lassign $psdu x0 y0 x1 y1
        dict set areas psdu_ring [list [list [expr {$x0 - 50}] [expr {$y0 - 50}] [expr {$x1 + 50}] [expr {$y1 + 50}]]]
    }
    lassign $keepout x0 y0 x1 y1
    dict set areas keepout_ring [list [list $x0 [expr {$y0 - 50}] [expr {$x1 + 50}] $y1]]
    dict set areas whole_die [list [list 0.0 0.0 $::die_width $::die_height]]

    # Free area of each area
    set core [$block getCoreArea]
    set core [list [expr {[$core xMin] * $um}] [expr {[$core yMin] * $um}] [expr {[$core xMax] * $um}] [expr {[$core yMax] * $um}]]
    proc _overlap_area {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
        return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
    }
    dict for {name boxes} $areas {
        set area 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lassign $core cx0 cy0 cx1 cy1
            set inside [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
            set area [expr {$area + [_overlap_area $inside $inside]}]
            foreach other $blocked {
                set area [expr {$area - [_overlap_area $inside $other]}]
            }
        }
        set free($name) [expr {max(0.0, $area)}]
        set cells($name) 0.0
        set horizontal($name) 0
        set vertical($name) 0
    }

    proc _inside {boxes x y} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return 1
            }
        }
        return 0
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNATIE}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 * $um}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 * $um}]
        set area [expr {[$master getWidth] * [$master getHeight] * $um * $um}]
        dict for {name boxes} $areas {
            if {[_inside $boxes $x $y]} {
                set cells($name) [expr {$cells($name) + $area}]
            }
        }
    }

    set channel [open $congestion_file]
    set text [read $channel]
    close $channel
    set chunks [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end]
    foreach chunk $chunks {
        if {![regexp {^\s*(\w+) congestion} $chunk -> direction] ||
            ![regexp {congestion:([0-9]+)} $chunk -> lack] ||
            ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $chunk -> x0 y0 x1 y1]} {
            error "unparsed marker in $congestion_file: [string range $chunk 0 200]"
        }
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        dict for {name boxes} $areas {
            if {[_inside $boxes $x $y]} {
                if {$direction eq "Horizontal"} {
                    incr horizontal($name) $lack
                } else {
                    incr vertical($name) $lack
                }
            }
        }
    }

    set report [open $report_file w]
    puts $report [format "%-16s %11s %11s %8s %11s %11s %11s" area free_um2 cells_um2 density "H (m1,m3)" "V (m2,m4)" overflow]
    dict for {name boxes} $areas {
        set density [expr {$free($name) > 0 ? 100.0 * $cells($name) / $free($name) : 0.0}]
        puts $report [format "%-16s %11.0f %11.0f %7.1f%% %11d %11d %11d" $name $free($name) $cells($name) $density \
                          $horizontal($name) $vertical($name) [expr {$horizontal($name) + $vertical($name)}]]
    }
    close $report
    set channel [open $report_file]
    puts [read $channel]
    close $channel
}
