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
# Bank array
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        regexp {u_bank([0-9]+)} [$inst getName] -> index
        dict set banks $index $inst
    }
}
if {[dict size $banks] != 10} {
    error "expected ten instances of $bank_master, found [dict size $banks]"
}

# A bank turned by 90 degrees has its long edges upright
set bank_master_db [[lindex [dict values $banks] 0] getMaster]
set bank_width     [microns [$bank_master_db getWidth]]
set bank_height    [microns [$bank_master_db getHeight]]
if {$north_orientation in {R90 R270 MXR90 MYR90}} {
    lassign [list $bank_height $bank_width] bank_width bank_height
}

# Column pitch is a whole number of sites, so the channels come out at
# slightly over their nominal width
set column_pitch [expr {ceil(($bank_width + $channel_width) / $site_step) * $site_step}]
set array_x      [expr {max($core_x, [on_grid $array_west $core_x $site_step])}]
set south_y      [on_grid $array_bottom $core_y $row_step]
set north_y      [expr {$south_y + $row_pitch}]

# Even banks in the north row, odd banks in the south row, each odd bank
# below the even bank one lower
dict for {index inst} $banks {
    set column [lsearch -exact $bank_columns [expr {$index - $index % 2}]]
    set x [expr {$array_x + $column * $column_pitch}]
    if {$index % 2 == 0} {
        place_inst -name [$inst getName] -location [list $x $north_y] -orientation $north_orientation -status FIRM
    } else {
        place_inst -name [$inst getName] -location [list $x $south_y] -orientation $south_orientation -status FIRM
    }
}

# ============================================================================
# PSDU buffer
# ============================================================================

set psdu {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $psdu_master} {
        lappend psdu $inst
    }
}
if {[llength $psdu] != 1} {
    error "expected one instance of $psdu_master, found [llength $psdu]"
}
set psdu [lindex $psdu 0]
set psdu_width  [microns [[$psdu getMaster] getWidth]]
set psdu_height [microns [[$psdu getMaster] getHeight]]
# Snap down onto the site and row grid, so that the buffer ends inside the
# core's last whole site and row (the core ends short of the margin by up to
# one site and one row)
proc down_grid {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
set core_xmax [microns [$core_box xMax]]
set core_ymax [microns [$core_box yMax]]
set psdu_x [down_grid [expr {min($die_width - $psdu_edge_gap, $core_xmax) - $psdu_width}] $core_x $site_step]
set psdu_y [down_grid [expr {min($die_height - $psdu_edge_gap, $core_ymax) - $psdu_height}] $core_y $row_step]
place_inst -name [$psdu getName] -location [list $psdu_x $psdu_y] -orientation $psdu_orientation -status FIRM

foreach inst [concat [dict values $banks] [list $psdu]] {
    set halo [to_dbu $macro_halo]
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    puts [format "Macro %-16s %-6s at %8.2f %8.2f to %8.2f %8.2f" [$inst getName] [$inst getOrient] \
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
