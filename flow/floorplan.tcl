# ============================================================================
# floorplan.tcl : outline, macros, keep-out, pins, taps and scan flops
# ============================================================================

set input_db ""
source flow/setup.tcl

set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site_name
source $platform_dir/make_tracks.tcl

set site      [[lindex [$block getRows] 0] getSite]
set site_step [microns [$site getWidth]]
set row_step  [microns [$site getHeight]]
set core_box  [$block getCoreArea]
set core_x    [microns [$core_box xMin]]
set core_y    [microns [$core_box yMin]]

# Place a value on the placement grid counted from the core's corner
proc on_grid {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# ============================================================================
# Macros
# ============================================================================

# Snap onto the site and row grid: up from the lower edges of the core, and
# down where a macro would end past its upper edges
proc down_grid {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
set core_xmax [microns [$core_box xMax]]
set core_ymax [microns [$core_box yMax]]

set macro_count 0
foreach {name orientation x y} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name in the netlist"
    }
    if {[[$inst getMaster] getName] ni $sram_masters} {
        error "$name is no SRAM macro"
    }
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$orientation in {R90 R270 MXR90 MYR90}} {
        lassign [list $height $width] width height
    }
    set x [expr {max($core_x, [on_grid $x $core_x $site_step])}]
    set y [expr {max($core_y, [on_grid $y $core_y $row_step])}]
    if {$x + $width > $core_xmax} {
        set x [down_grid [expr {$core_xmax - $width}] $core_x $site_step]
    }
    if {$y + $height > $core_ymax} {
        set y [down_grid [expr {$core_ymax - $height}] $core_y $row_step]
    }
    place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
    incr macro_count
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != $macro_count} {
    error "[llength $macros] macros in the netlist, $macro_count placed"
}

foreach inst $macros {
    set halo [to_dbu $macro_halo]
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    puts [format "Macro %-24s %-6s at %8.2f %8.2f to %8.2f %8.2f" [$inst getName] [$inst getOrient] \
              [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ============================================================================
# Keep-out
# ============================================================================

set keepout_x0 0.0
set keepout_y0 [expr {$die_height - $keepout_height}]
set keepout_x1 $keepout_width
set keepout_y1 $die_height

# Rows under the keep-out are cut back to its east edge, so that neither
# taps nor rails nor cells land there
set row_start [expr {$core_x + ceil(($keepout_x1 - $core_x) / $site_step) * $site_step}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $keepout_y0 || [microns [$box xMin]] >= $keepout_x1} {
        continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    set sites  [expr {int(round(([microns [$box xMax]] - $row_start) / $site_step))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [to_dbu $row_start] $y $orient HORIZONTAL $sites [$site getWidth]
}

create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set tech [[ord::get_db] getTech]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $keepout_x1] [to_dbu $keepout_y1]
}

# ============================================================================
# Gaps between banks
# ============================================================================

# Neighbouring banks of the north and south rows, each gap from the die
# edge to the banks' edge that faces the logic
set gap_boxes {}
if {$gap_blockages} {
    set rows {}
    foreach inst $macros {
        set edge [bank_edge [$inst getBBox] $dbu]
        if {[[$inst getMaster] getName] ne $bank_master || $edge ni {north south}} {
            continue
        }
        dict lappend rows $edge $inst
    }
    dict for {edge members} $rows {
        set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
        for {set index 1} {$index < [llength $members]} {incr index} {
            set west [[lindex $members [expr {$index - 1}]] getBBox]
            set east [[lindex $members $index] getBBox]
            set x0 [microns [$west xMax]]
            set x1 [microns [$east xMin]]
            if {$edge eq "north"} {
                set y0 [microns [expr {min([$west yMin], [$east yMin])}]]
                set y1 $die_height
            } else {
                set y0 0.0
                set y1 [microns [expr {max([$west yMax], [$east yMax])}]]
            }
            create_blockage -region [list $x0 $y0 $x1 $y1]
            lappend gap_boxes [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
            puts [format "Gap blockage %8.2f %8.2f to %8.2f %8.2f" $x0 $y0 $x1 $y1]
        }
    }
}

# Rows between the upper turned bank and the keep-out, and the gap between
# the keep-out and the north row
if {$gap_blockages} {
    set turned {}
    set north_x [microns [$core_box xMax]]
    set north_y [microns [$core_box yMax]]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ne $bank_master} {
            continue
        }
        switch [bank_edge $box $dbu] {
            west  { lappend turned $box }
            north {
                set north_x [expr {min($north_x, [microns [$box xMin]])}]
                set north_y [expr {min($north_y, [microns [$box yMin]])}]
            }
        }
    }
    set turned [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $turned]
    set upper [lindex $turned end]
    set keepout_bottom [expr {$die_height - $keepout_height}]
    # The west end stays open for the clock mux and the trunk's first stage,
    # beside the clock port
    set strip_x [expr {$core_x + ceil(($clock_mux_window - $core_x) / $site_step) * $site_step}]
    create_blockage -region [list $strip_x [microns [$upper yMax]] $keepout_width $keepout_bottom]
    lappend gap_boxes [list [to_dbu $strip_x] [$upper yMax] [to_dbu $keepout_width] [to_dbu $keepout_bottom]]
    puts [format "Keep-out blockage %8.2f %8.2f to %8.2f %8.2f" $strip_x [microns [$upper yMax]] $keepout_width $keepout_bottom]
    create_blockage -region [list $keepout_width $north_y $north_x $die_height]
    lappend gap_boxes [list [to_dbu $keepout_width] [to_dbu $north_y] [to_dbu $north_x] [to_dbu $die_height]]
    puts [format "Keep-out gap blockage %8.2f %8.2f to %8.2f %8.2f" $keepout_width $north_y $north_x $die_height]
}

# ============================================================================
# Pins
# ============================================================================

foreach {group ports edge span} $pin_groups {
    set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
    set from   [expr {[lindex $span 0] * $length}]
    set to     [expr {[lindex $span 1] * $length}]
    set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Taps in the gaps between banks would sit under their blockages
set gap_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    set box [$inst getBBox]
    foreach gap $gap_boxes {
        lassign $gap x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr gap_taps
            break
        }
    }
}
puts "Taps removed from the gaps between banks: $gap_taps"

# Taps alternate between rows, so a row beside the keep-out, whose
# neighbour across its shared well is blocked, can have its first cell
# almost two tap distances from a tap of its own. Such a row gets a tap at
# its start.
set tap_master_db [[ord::get_db] findMaster $tap_master]
set row_taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master_db} {
        dict lappend row_taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set end_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $row_taps [$box yMin]]} {
        continue
    }
    if {[$box xMin] != [to_dbu $row_start] || [microns [$box yMax]] <= $keepout_y0 - $tap_distance} {
        continue
    }
    set xs [lsort -integer [dict get $row_taps [$box yMin]]]
    set in_row [lmap x $xs {expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]}}]
    if {[llength $in_row] == 0} {
        continue
    }
    set width [$tap_master_db getWidth]
    set ends {}
    if {[lindex $in_row 0] - [$box xMin] > [to_dbu $tap_distance]} {
        lappend ends [$box xMin]
    }
    foreach x $ends {
        set tap [odb::dbInst_create $block $tap_master_db TAP_ROW_END_[incr end_taps]]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
    }
}
puts "Taps added at row starts beside the keep-out: $end_taps"

# ============================================================================
# Scan flops
# ============================================================================

# Every plain flop becomes its scan twin with the same sizes and pins. The
# scan input takes the flop's own output until the chains are stitched, and
# the scan enable comes from the scan_en port.
set scan_enable [[$block findBTerm scan_en] getNet]
set masters {}
foreach {plain scan} $scan_swap {
    dict set masters $plain [[ord::get_db] findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $masters $plain]} {
        continue
    }
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [dict get $masters $plain] $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    if {![dict exists $connections Q]} {
        set loop_net [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_inst findITerm Q] connect $loop_net
        dict set connections Q $loop_net
    }
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan flops swapped: $swapped"

# ============================================================================
# Save
# ============================================================================

write_db $flow_dir/1_floorplan.odb
