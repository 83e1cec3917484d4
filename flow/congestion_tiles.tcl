# ============================================================================
# congestion_tiles.tcl : global-route overflow against placed density
# ============================================================================

# The die is cut into square tiles. For each tile: its free area (inside the
# core, less macros with their halos and placement blockages), the standard
# cells whose centre lies in it (taps and fill excluded), and the tracks
# that its gcell edges lack, from the congestion report of global routing.
# The report gives every tile, then the overflow summed by density band,
# and the overflow by direction (the markers name no layer; the router's
# own table gives the whole die by layer).
proc report_congestion_tiles {congestion_file report_file tile halo {blocked_boxes {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set nx [expr {int(ceil([$die dx] / double($dbu) / $tile))}]
    set ny [expr {int(ceil([$die dy] / double($dbu) / $tile))}]
    set cx0 [expr {[$core xMin] / double($dbu)}]
    set cy0 [expr {[$core yMin] / double($dbu)}]
    set cx1 [expr {[$core xMax] / double($dbu)}]
    set cy1 [expr {[$core yMax] / double($dbu)}]

    # Free area by tile
    set blocked $blocked_boxes
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                                 [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
            if {[$blockage getMaxDensity] == 0} {
                set box [$blockage getBBox]
                lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                     [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set x0 [expr {max($i * $tile, $cx0)}]
            set y0 [expr {max($j * $tile, $cy0)}]
            set x1 [expr {min(($i + 1) * $tile, $cx1)}]
            set y1 [expr {min(($j + 1) * $tile, $cy1)}]
            set area [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
            foreach box $blocked {
                lassign $box bx0 by0 bx1 by1
                set ox [expr {min($x1, $bx1) - max($x0, $bx0)}]
                set oy [expr {min($y1, $by1) - max($y0, $by0)}]
                if {$ox > 0 && $oy > 0} {
                    set area [expr {$area - $ox * $oy}]
                }
            }
            set free($i,$j)  [expr {max(0.0, $area)}]
            set cells($i,$j) 0.0
            set over($i,$j)  0
        }
    }

    # Cell area by tile
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNATIE}} {
            continue
        }
        set box [$inst getBBox]
        set i [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $tile)}]
        set j [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $tile)}]
        if {[info exists cells($i,$j)]} {
            set cells($i,$j) [expr {$cells($i,$j) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }

    # Markers: each a gcell edge over capacity in one direction (horizontal
    # for met1 and met3, vertical for met2 and met4), with the tracks that
    # it lacks
    set channel [open $congestion_file]
    set text [read $channel]
    close $channel
    set by_direction {}
    set markers 0
    set chunks [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end]
    foreach chunk $chunks {
        if {![regexp {^\s*(\w+) congestion} $chunk -> direction] ||
            ![regexp {congestion:([0-9]+)} $chunk -> lack] ||
            ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $chunk -> x0 y0 x1 y1]} {
            error "unparsed marker in $congestion_file: [string range $chunk 0 200]"
        }
        set i [expr {int(($x0 + $x1) / 2.0 / $tile)}]
        set j [expr {int(($y0 + $y1) / 2.0 / $tile)}]
        if {[info exists over($i,$j)]} {
            incr over($i,$j) $lack
        }
        dict incr by_direction $direction $lack
        incr markers
    }

    set report [open $report_file w]
    puts $report [format "# tile %d um; columns: x0 y0 free_um2 cells_um2 density overflow" $tile]
    set bands {0 10 20 30 40 50 55 60 65 70 75 80 90 100 1000}
    foreach band $bands {
        set band_free($band) 0.0
        set band_cells($band) 0.0
        set band_over($band) 0
        set band_tiles($band) 0
        set band_short($band) 0
    }
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            if {$free($i,$j) < 0.25 * $tile * $tile} {
                continue
            }
            set density [expr {100.0 * $cells($i,$j) / $free($i,$j)}]
            puts $report [format "%7.0f %7.0f %9.0f %9.0f %6.1f %6d" [expr {$i * $tile}] [expr {$j * $tile}] \
                              $free($i,$j) $cells($i,$j) $density $over($i,$j)]
            set chosen 0
            foreach band $bands {
                if {$density >= $band} {
                    set chosen $band
                }
            }
            set band_free($chosen)  [expr {$band_free($chosen) + $free($i,$j)}]
            set band_cells($chosen) [expr {$band_cells($chosen) + $cells($i,$j)}]
            incr band_over($chosen) $over($i,$j)
            incr band_tiles($chosen)
            incr band_short($chosen) [expr {$over($i,$j) > 0}]
        }
    }
    puts $report ""
    puts $report [format "%-12s %6s %12s %9s %10s %14s" band tiles free_um2 density overflow tiles_short]
    foreach band $bands {
        if {$band_tiles($band) == 0} {
            continue
        }
        puts $report [format "%-12s %6d %12.0f %8.1f%% %10d %14d" ">= $band%" $band_tiles($band) $band_free($band) \
                          [expr {100.0 * $band_cells($band) / $band_free($band)}] $band_over($band) $band_short($band)]
    }
    puts $report ""
    puts $report "Overflow by direction: $by_direction"
    close $report
}
