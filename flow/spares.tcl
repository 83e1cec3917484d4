# ============================================================================
# spares.tcl : spare groups on a grid over the logic region
# ============================================================================

# Sourced by the placement stage once the scan chains are stitched. Each
# group stands on two abutting rows, its inputs on its own tie cell and its
# outputs open, and every cell is fixed before detailed placement, so that
# repair, the tree and the ECO stages leave it where it is.

proc spare_box_hits {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
            return 1
        }
    }
    return 0
}

proc spare_grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# First free x at or after a cursor in one row, or -1
proc spare_fit {row_key cursor width segment_end} {
    set x $cursor
    set moved 1
    while {$moved} {
        set moved 0
        if {[dict exists $::spare_taken $row_key]} {
            foreach span [dict get $::spare_taken $row_key] {
                lassign $span sx0 sx1
                if {$x < $sx1 && $x + $width > $sx0} {
                    set x $sx1
                    set moved 1
                }
            }
        }
    }
    if {$x + $width > $segment_end} {
        return -1
    }
    return $x
}

# Places one row of a group from a start x, or returns an empty list
proc spare_pack {row cells start {span_limit ""}} {
    if {$span_limit eq ""} {
        set span_limit $::spare_span_limit
    }
    lassign $row row_key x0 x1 y orient
    set site  $::spare_site
    set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
    if {$start < $x0 + $::spare_end_clearance} {
        return {}
    }
    set limit  [expr {$x1 - $::spare_end_clearance}]
    set cursor $start
    set placed {}
    foreach master $cells {
        set width [dict get $::spare_widths $master]
        set gap   [expr {$master in $::npc_padded_cells ? $site : 0}]
        set x [spare_fit $row_key $cursor [expr {$width + 2 * $gap}] $limit]
        if {$x < 0 || $x + $width + 2 * $gap - $start > $span_limit} {
            return {}
        }
        set box [list [expr {$x + $gap}] $y [expr {$x + $gap + $width}] [expr {$y + $::spare_row_height}]]
        if {[spare_box_hits $box $::spare_blocked]} {
            return {}
        }
        lappend placed [list $master [expr {$x + $gap}] $y $orient]
        set cursor [expr {$x + $width + 2 * $gap}]
    }
    return $placed
}

# Legal place for a group of a kind (full or reserve) nearest to a point,
# or an empty list
proc spare_site_near {x y reach {kind full}} {
    lassign [dict get $::spare_kinds $kind] kind_rows half_width span_limit
    set step [expr {round(5.0 * $::dbu)}]
    set candidates {}
    foreach {lower upper} $::spare_row_pairs {
        set row_y [lindex $lower 3]
        if {abs($row_y - $y) > $reach} {
            continue
        }
        lappend candidates [list [expr {abs($row_y - $y)}] $lower $upper]
    }
    set best {}
    set best_cost 1e18
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate dy lower upper
        if {$dy >= $best_cost} {
            break
        }
        for {set offset 0} {$offset <= $reach && $offset < $best_cost} {incr offset $step} {
            foreach sign {1 -1} {
                set centre [expr {$x + $sign * $offset}]
                set cost [expr {hypot($offset, $dy)}]
                if {$cost >= $best_cost} {
                    continue
                }
                set first  [spare_pack $lower [lindex $kind_rows 0] [expr {$centre - $half_width}] $span_limit]
                if {$first eq ""} {
                    continue
                }
                set second [spare_pack $upper [lindex $kind_rows 1] [expr {$centre - $half_width}] $span_limit]
                if {$second eq ""} {
                    continue
                }
                set best [list [list [lindex $lower 0] $first] [list [lindex $upper 0] $second]]
                set best_cost $cost
            }
        }
    }
    return $best
}

proc spare_take {group} {
    foreach row $group {
        lassign $row row_key cells
        foreach cell $cells {
            lassign $cell master x
            dict lappend ::spare_taken $row_key [list $x [expr {$x + [dict get $::spare_widths $master]}]]
        }
    }
}

proc spare_centre {group} {
    set xs {}
    set ys {}
    foreach row $group {
        foreach cell [lindex $row 1] {
            lassign $cell master x y
            lappend xs $x [expr {$x + [dict get $::spare_widths $master]}]
            lappend ys $y
        }
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                 [expr {[tcl::mathfunc::min {*}$ys] + $::spare_row_height}]]
}

proc spare_arrangement {offset_x offset_y} {
    # Grid first, then a group where a point is still out of reach
    set dbu    $::dbu
    set block  $::block
    set points $::spare_points
    set cell_blocked $::spare_cell_blocked
    # Grid rows stand sqrt(3)/2 of the pitch apart and every second row is
    # shifted by half the pitch, so that the points lie on a triangular
    # lattice, which covers the core to a given reach with fewer groups
    # than a square grid of the same reach
    set pitch  [expr {round($::spare_pitch * $dbu)}]
    set row_pitch [expr {round($::spare_pitch * sqrt(3.0) / 2.0 * $dbu)}]
    set search [expr {round($::spare_search * $dbu)}]
    set groups {}
    set core [$block getCoreArea]
    set grid_row 0
    for {set y [expr {[$core yMin] + round($offset_y * $dbu)}]} {$y < [$core yMax]} {incr y $row_pitch} {
        set shift [expr {($grid_row % 2) * $pitch / 2}]
        incr grid_row
        for {set x [expr {[$core xMin] + round($offset_x * $dbu) + $shift}]} {$x < [$core xMax]} {incr x $pitch} {
            if {[spare_box_hits [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $cell_blocked]} {
                continue
            }
            set group [spare_site_near $x $y $search]
            if {$group ne ""} {
                spare_take $group
                lappend groups $group
            }
        }
    }
    set grid_groups [llength $groups]

    # The reserve for the known late change comes before the groups for
    # reach, since its groups bring the places round them within reach too
    lassign [spare_reserve $groups] reserve_groups reserve_fewest reserve_unreachable reserve_points
    set ::spare_reserve_outcome [list $reserve_groups $reserve_fewest $reserve_unreachable $reserve_points]

    set reach [expr {$::spare_reach * $dbu}]
    set nearest {}
    foreach point $points {
        lappend nearest 1e18
    }
    set added [concat $groups $reserve_groups]
    set unreachable {}
    while 1 {
        foreach group $added {
            lassign [spare_centre $group] gx gy
            set updated {}
            foreach point $points distance $nearest {
                lassign $point px py
                lappend updated [expr {min($distance, hypot($px - $gx, $py - $gy))}]
            }
            set nearest $updated
        }
        set added {}
        set worst -1.0
        set worst_point {}
        foreach point $points distance $nearest {
            if {$distance > $worst && $point ni $unreachable} {
                set worst $distance
                set worst_point $point
            }
        }
        if {$worst <= $reach || $worst_point eq ""} {
            break
        }
        set group [spare_site_near {*}$worst_point [expr {2 * $search}]]
        if {$group eq ""} {
            lappend unreachable $worst_point
            continue
        }
        spare_take $group
        lappend groups $group
        lappend added $group
    }
    return [list $groups $grid_groups $worst $unreachable]
}

# Centres of a group's inverting gates
proc spare_inverting_centres {group} {
    set centres {}
    foreach row $group {
        foreach cell [lindex $row 1] {
            lassign $cell master x y
            if {$master in $::spare_inverting} {
                lappend centres [list [expr {$x + [dict get $::spare_widths $master] / 2.0}] \
                                     [expr {$y + $::spare_row_height / 2.0}]]
            }
        }
    }
    return $centres
}

# Adds groups in the reserve box until every place there has the reserve
# count of inverting gates within the reserve radius. Returns the groups
# added, the fewest gates at a place and the places without a legal site.
proc spare_reserve {groups} {
    set dbu $::dbu
    lassign $::spare_reserve_box bx0 by0 bx1 by1
    set radius [expr {$::spare_reserve_radius * $dbu}]
    set box [list [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
                  [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]]
    lassign $box x0 y0 x1 y1
    set points {}
    foreach point $::spare_points {
        lassign $point px py
        if {$px >= $x0 && $px < $x1 && $py >= $y0 && $py < $y1} {
            lappend points $point
        }
    }
    # Gates that can reach a place of the box
    set gates {}
    foreach group $groups {
        foreach centre [spare_inverting_centres $group] {
            lassign $centre gx gy
            if {$gx > $x0 - $radius && $gx < $x1 + $radius && $gy > $y0 - $radius && $gy < $y1 + $radius} {
                lappend gates $centre
            }
        }
    }
    set counts {}
    foreach point $points {
        lassign $point px py
        set count 0
        foreach gate $gates {
            lassign $gate gx gy
            if {hypot($px - $gx, $py - $gy) <= $radius} {
                incr count
            }
        }
        lappend counts $count
    }
    set added {}
    set unreachable {}
    while 1 {
        set fewest 1000000
        set worst_point {}
        foreach point $points count $counts {
            if {$count < $fewest && $point ni $unreachable} {
                set fewest $count
                set worst_point $point
            }
        }
        if {$worst_point eq "" || $fewest >= $::spare_reserve_count} {
            break
        }
        # Of the legal sites near the worst place and round it, the one that
        # makes up the most of the places' shortfall is taken
        lassign $worst_point wx wy
        set step [expr {round($::spare_reserve_step * $dbu)}]
        set group {}
        set best_gain -1
        foreach {ox oy} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
            set candidate [spare_site_near [expr {$wx + $ox * $step}] [expr {$wy + $oy * $step}] \
                               [expr {2 * round($::spare_search * $dbu)}] reserve]
            if {$candidate eq ""} {
                continue
            }
            set centres [spare_inverting_centres $candidate]
            if {$ox != 0 || $oy != 0} {
                # A site round the place must still serve it
                set serves 0
                foreach gate $centres {
                    lassign $gate gx gy
                    if {hypot($wx - $gx, $wy - $gy) <= $radius} {
                        incr serves
                    }
                }
                if {$serves == 0} {
                    continue
                }
            }
            set gain 0
            foreach point $points count $counts {
                if {$count >= $::spare_reserve_count} {
                    continue
                }
                lassign $point px py
                set more 0
                foreach gate $centres {
                    lassign $gate gx gy
                    if {hypot($px - $gx, $py - $gy) <= $radius} {
                        incr more
                    }
                }
                incr gain [expr {min($more, $::spare_reserve_count - $count)}]
            }
            if {$gain > $best_gain} {
                set best_gain $gain
                set group $candidate
            }
        }
        if {$group eq ""} {
            lappend unreachable $worst_point
            continue
        }
        spare_take $group
        lappend added $group
        set centres [spare_inverting_centres $group]
        set updated {}
        foreach point $points count $counts {
            lassign $point px py
            foreach gate $centres {
                lassign $gate gx gy
                if {hypot($px - $gx, $py - $gy) <= $radius} {
                    incr count
                }
            }
            lappend updated $count
        }
        set counts $updated
    }
    set fewest [expr {[llength $counts] ? [tcl::mathfunc::min {*}$counts] : 0}]
    return [list $added $fewest $unreachable [llength $points]]
}

proc place_spare_groups {} {
    set block $::block
    set dbu   $::dbu
    set ::spare_taken {}

    # Cell widths and the group's half width
    set ::spare_widths {}
    set row_widths {}
    foreach cells $::spare_rows {
        set width 0
        foreach master $cells {
            set db_master [[ord::get_db] findMaster $master]
            if {$db_master eq "NULL"} {
                error "spare cell $master not in the library"
            }
            dict set ::spare_widths $master [$db_master getWidth]
            incr width [$db_master getWidth]
        }
        lappend row_widths $width
    }
    set ::spare_half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2}]
    set ::spare_span_limit [expr {[tcl::mathfunc::max {*}$row_widths] + round($::spare_span_slack * $dbu)}]
    set ::spare_kinds [dict create full [list $::spare_rows $::spare_half_width $::spare_span_limit]]
    set reserve_widths {}
    foreach cells $::spare_reserve_rows {
        set width 0
        foreach master $cells {
            set db_master [[ord::get_db] findMaster $master]
            if {$db_master eq "NULL"} {
                error "spare cell $master not in the library"
            }
            dict set ::spare_widths $master [$db_master getWidth]
            incr width [$db_master getWidth]
        }
        lappend reserve_widths $width
    }
    dict set ::spare_kinds reserve [list $::spare_reserve_rows [expr {[tcl::mathfunc::max {*}$reserve_widths] / 2}] \
        [expr {[tcl::mathfunc::max {*}$reserve_widths] + round($::spare_span_slack * $dbu)}]]
    set ::spare_end_clearance [expr {round($::spare_clearance * $dbu)}]

    # Places that no group may take: macros with their halos, the keep-out,
    # blockages and the pin strips, each with a clearance
    set clearance [expr {round($::spare_clearance * $dbu)}]
    set ::spare_blocked {}
    set cell_blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo_box [spare_grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [expr {round($::macro_halo * $dbu)}]]
            lappend ::spare_blocked [spare_grow $halo_box $clearance]
            lappend cell_blocked $halo_box
        }
    }
    set die_x [expr {round($::die_width * $dbu)}]
    set die_y [expr {round($::die_height * $dbu)}]
    set keepout [list 0 [expr {$die_y - round($::keepout_height * $dbu)}] [expr {round($::keepout_width * $dbu)}] $die_y]
    lappend ::spare_blocked [spare_grow $keepout $clearance]
    lappend cell_blocked $keepout
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set blockage_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend ::spare_blocked [spare_grow $blockage_box $clearance]
        if {![$blockage isSoft]} {
            lappend cell_blocked $blockage_box
        }
    }
    set depth [expr {round($::spare_pin_strip * $dbu)}]
    foreach {name ports side span} $::pin_groups {
        lassign $span from to
        switch $side {
            bottom { set box [list [expr {round($from * $die_x)}] 0 [expr {round($to * $die_x)}] $depth] }
            top    { set box [list [expr {round($from * $die_x)}] [expr {$die_y - $depth}] [expr {round($to * $die_x)}] $die_y] }
            left   { set box [list 0 [expr {round($from * $die_y)}] $depth [expr {round($to * $die_y)}]] }
            right  { set box [list [expr {$die_x - $depth}] [expr {round($from * $die_y)}] $die_x [expr {round($to * $die_y)}]] }
        }
        lappend ::spare_blocked [spare_grow $box $clearance]
    }

    # Rows by height, and the fixed cells (taps) in each
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ::spare_site [[$row getSite] getWidth]
        set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
        set key "[$box yMin]:[$box xMin]"
        lappend rows [list $key [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    }
    set by_y {}
    foreach row $rows {
        dict lappend by_y [lindex $row 3] $row
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $by_y [$box yMin]]} {
            continue
        }
        foreach row [dict get $by_y [$box yMin]] {
            lassign $row key x0 x1
            if {[$box xMin] < $x1 && [$box xMax] > $x0} {
                dict lappend ::spare_taken $key [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Pairs of abutting row segments
    set ::spare_row_pairs {}
    foreach row $rows {
        lassign $row key x0 x1 y
        set above [expr {$y + $::spare_row_height}]
        if {![dict exists $by_y $above]} {
            continue
        }
        foreach upper [dict get $by_y $above] {
            lassign $upper upper_key ux0 ux1
            set lo [expr {max($x0, $ux0)}]
            set hi [expr {min($x1, $ux1)}]
            if {$hi - $lo > 2 * $::spare_end_clearance + $::spare_span_limit} {
                lappend ::spare_row_pairs [list $key $lo $hi $y [lindex $row 4]] [list $upper_key $lo $hi $above [lindex $upper 4]]
            }
        }
    }

    # Points where a cell can stand, for the reach of the groups
    set sample [expr {round($::spare_sample * $dbu)}]
    set points {}
    # Rows are counted by height, since one height holds several segments
    set row_index 0
    foreach y [lsort -integer [dict keys $by_y]] {
        if {[incr row_index] % $::spare_sample_rows != 0} {
            continue
        }
        foreach row [dict get $by_y $y] {
            lassign $row key x0 x1
            for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
                if {![spare_box_hits [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $cell_blocked]} {
                    lappend points [list $x [expr {$y + $::spare_row_height / 2}]]
                }
            }
        }
    }

    # Grid first, then a group where a point is still out of reach. Of
    # the grid's offsets, the one that needs the fewest groups is kept.
    set ::spare_points $points
    set ::spare_cell_blocked $cell_blocked
    set fixed_taken $::spare_taken
    set best {}
    foreach offset $::spare_grid_offsets {
        set ::spare_taken $fixed_taken
        lassign [spare_arrangement {*}$offset] groups grid_groups worst unreachable
        set reserve_count [llength [lindex $::spare_reserve_outcome 0]]
        puts [format "Spare groups: grid offset %s, %d groups (%d on the grid), %d reserve groups, farthest point %.1f um" \
                  $offset [llength $groups] $grid_groups $reserve_count [expr {$worst / double($dbu)}]]
        # A reserve group holds two thirds of a group's area
        set cost [expr {[llength $groups] + 2.0 / 3.0 * $reserve_count}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $groups $grid_groups $worst $unreachable $offset $::spare_reserve_outcome]
            set best_cost $cost
        }
    }
    lassign $best groups grid_groups worst unreachable offset reserve
    foreach point $unreachable {
        puts [format "Spare groups: no place for a group near %.1f %.1f um" \
                  [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    }

    lassign $reserve reserve_groups reserve_fewest reserve_unreachable reserve_points
    puts [format "Spare groups: reserve box %s, %d places, %d reserve groups, fewest %d inverting gates within %.0f um (%d asked)" \
              $::spare_reserve_box $reserve_points [llength $reserve_groups] $reserve_fewest \
              $::spare_reserve_radius $::spare_reserve_count]
    foreach point $reserve_unreachable {
        puts [format "Spare groups: no place for a reserve group near %.1f %.1f um" \
                  [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    }
    # The floorplan check judges the outcome on the base and on the changed
    # database, so a place that the reserve cannot serve is only reported
    if {$reserve_fewest < $::spare_reserve_count} {
        puts "Spare groups: reserve not met at every place ($reserve_fewest of $::spare_reserve_count)"
    }
    set pitch [expr {round($::spare_pitch * $dbu)}]

    # Instances, numbered from the south-west corner by bands of the pitch
    set ordered {}
    foreach kind {g r} members [list $groups $reserve_groups] {
        set part {}
        foreach group $members {
            lassign [spare_centre $group] gx gy
            lappend part [list [expr {int($gy / $pitch)}] $gx $group $kind]
        }
        lappend ordered {*}[lsort -integer -index 0 [lsort -real -index 1 $part]]
    }
    set high_pins $::spare_high_pins
    set numbers {g 0 r 0}
    set cell_count 0
    set cell_area 0.0
    foreach entry $ordered {
        lassign $entry - - group kind
        set prefix [format "%s%s%02d" $::spare_prefix $kind [dict get $numbers $kind]]
        dict incr numbers $kind
        set low  [odb::dbNet_create $block ${prefix}_lo]
        set high [odb::dbNet_create $block ${prefix}_hi]
        set counts {}
        set members {}
        foreach row $group {
            foreach cell [lindex $row 1] {
                lassign $cell master x y orient
                set short [string map {sky130_fd_sc_hd__ {}} $master]
                set index [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
                dict set counts $short [expr {$index + 1}]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${short}_$index]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend members $inst
                incr cell_count
                set cell_area [expr {$cell_area + ([[$inst getMaster] getWidth] / double($dbu)) * \
                                         ([[$inst getMaster] getHeight] / double($dbu))}]
            }
        }
        foreach inst $members {
            set master [$inst getMaster]
            if {[$master getName] eq $::tie_master} {
                [$inst findITerm LO] connect $low
                [$inst findITerm HI] connect $high
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                [$inst findITerm [$mterm getName]] connect [expr {[$mterm getName] in $high_pins ? $high : $low}]
            }
        }

        # Repair would size or remove cells whose outputs are open. The
        # register stays free, since the tree builder stops at a register
        # that it may not touch.
        foreach inst $members {
            if {[$inst findITerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }
        $low  setDoNotTouch 1
        $high setDoNotTouch 1
    }
    global_connect
    puts [format "Spare groups: %d (%d on the %.0f um grid) and %d reserve groups, %d cells, %.0f um2" \
              [dict get $numbers g] $grid_groups $::spare_pitch [dict get $numbers r] $cell_count $cell_area]
}
