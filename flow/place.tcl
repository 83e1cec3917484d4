# ============================================================================
# place.tcl : placement, scan stitch, repair and region utilization
# ============================================================================

set input_db $::env(FLOW_DIR)/2_pdn.odb
source flow/setup.tcl

set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Region that the plan gives a cell, by its instance name
proc planned_region {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach {region patterns} $::regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    return unassigned
}


# ============================================================================
# Region guides
# ============================================================================

# Bank rows by die edge
set row_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    set edge [bank_edge $box $dbu]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $row_box $edge]} {
        lassign [dict get $row_box $edge] x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set row_box $edge $edges
}
foreach edge {north south west} {
    if {![dict exists $row_box $edge]} {
        error "no bank on the $edge edge"
    }
}

# A strip runs along the logic side of its bank row, from the row's west
# end to the core's east edge, and is as deep as its cells need at the
# utilization goal
set core_box [$block getCoreArea]
set halo     [to_dbu $macro_halo]
set west_x   [expr {[lindex [dict get $row_box north] 0] - $halo}]

set row_guide {}
foreach {name side patterns} $region_guides {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                break
            }
        }
    }
    set x0 $west_x
    set x1 [$core_box xMax]
    set depth [to_dbu [expr {$area / ($utilization_goal * [microns [expr {$x1 - $x0}]])}]]
    if {$side eq "north"} {
        set y1 [expr {[lindex [dict get $row_box north] 1] - $halo}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [expr {[lindex [dict get $row_box south] 3] + $halo}]
        set y1 [expr {$y0 + $depth}]
    }
    set guide [odb::dbRegion_create $block $name]
    odb::dbBox_create $guide $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $guide $name]
    dict set row_guide $side $group
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Region guide %-18s %6d cells %9.0f um2 at %7.1f %7.1f to %7.1f %7.1f" $name [llength $members] $area \
              [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# ============================================================================
# Gap between the turned banks
# ============================================================================

# Both turned banks' short-edge pins and half their port 1 pins leave
# through this gap's mouth, so global placement fills it only partly. The
# blockage goes again before legalization, which would find the gap's taps
# under it.
set turned_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [bank_edge [$inst getBBox] $dbu] eq "west"} {
        lappend turned_banks [$inst getBBox]
    }
}
set turned_banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $turned_banks]
set turned_gaps {}
for {set index 1} {$index < [llength $turned_banks]} {incr index} {
    set lower [lindex $turned_banks [expr {$index - 1}]]
    set upper [lindex $turned_banks $index]
    lappend turned_gaps [create_blockage -max_density $turned_gap_density -region \
        [list 0.0 [microns [$lower yMax]] [microns [$lower xMax]] [microns [$upper yMin]]]]
}

# ============================================================================
# SRAM port gates
# ============================================================================

# Each port gate drives its macro's clock pin alone. Left to the placer, a
# write port's gate went to the end of its macro, towards its pin on the
# far side, and drew the bank slice's enable register and its neighbours
# after it, which deepened the accumulator's tree by a level. The gates
# therefore stand fixed before placement, beside the macro's halo on the
# side towards the core, level with their pin.
proc free_site {row x width} {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set x     [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    set x     [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set y     [$box yMin]
    while {$x + $width <= [$box xMax]} {
        set clear 1
        foreach other $::fixed_boxes {
            lassign $other x0 y0 x1 y1
            if {$y0 <= $y && $y1 > $y && $x0 < $x + $width && $x1 > $x} {
                set clear 0
                set x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site)) * $site}]
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    return ""
}

# Row segment nearest to a point, among those that lie clear of a box
# grown by the halo
proc row_near {x y clear halo} {
    set best ""
    set best_distance 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > [$clear yMin] - $halo && [$box yMin] < [$clear yMax] + $halo &&
            [$box xMax] > [$clear xMin] - $halo && [$box xMin] < [$clear xMax] + $halo} {
            continue
        }
        set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set other [$inst getBBox]
        lappend fixed_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
}

set port_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master || [string match $regional_gate_pattern [$inst getName]]} {
        continue
    }
    set macro_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $sram_masters} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} {
        error "clock gate [$inst getName] drives no SRAM clock pin"
    }
    set box    [[$macro_pin getInst] getBBox]
    set halo   [to_dbu $macro_halo]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$macro_pin getAvgXY] found x y
    switch [bank_edge $box $dbu] {
        north   { set y [expr {[$box yMin] - $halo - $height}] }
        south   { set y [expr {[$box yMax] + $halo}] }
        west    { set x [expr {[$box xMax] + $halo}] }
        default { set x [expr {[$box xMin] - $halo - $width}] }
    }
    set row [row_near $x $y $box $halo]
    if {$row eq ""} {
        error "no row beside [[$macro_pin getInst] getName] for [$inst getName]"
    }
    set x [free_site $row $x $width]
    if {$x eq ""} {
        error "no free site beside [[$macro_pin getInst] getName] for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set other [$inst getBBox]
    lappend fixed_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    incr port_gates
}
puts "SRAM port gates fixed beside their macros: $port_gates"

# ============================================================================
# Clock mux at the clock port
# ============================================================================

# The rows between the upper turned bank and the keep-out are blocked but
# for a window at the clock port. Placed freely, the mux stood east of the
# turned bank, so the port drove some 430 um of wire into it and the mux
# took a slow edge (0.33 ns of slew, 0.57 ns through the mux in run 105).
# It stands fixed in the window instead, in the row nearest the port.
set clock_mux ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $mux_master} {
        continue
    }
    set ports [[[$inst findITerm A0] getNet] getBTerms]
    if {[llength $ports] && [[lindex $ports 0] getName] eq $trunk_clock} {
        set clock_mux $inst
    }
}
if {$clock_mux eq ""} {
    error "no clock mux takes $trunk_clock"
}
lassign [[lindex [[[$clock_mux findITerm A0] getNet] getBTerms] 0] getFirstPinLocation] found port_x port_y
set window_end [to_dbu $clock_mux_window]
set mux_width  [[$clock_mux getMaster] getWidth]
set mux_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] + $mux_width > $window_end} {
        continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
    if {$mux_row eq "" || $distance < $mux_distance} {
        set mux_row $row
        set mux_distance $distance
    }
}
if {$mux_row eq ""} {
    error "no row in the clock port's window"
}
set mux_x [free_site $mux_row [[$mux_row getBBox] xMin] $mux_width]
if {$mux_x eq "" || $mux_x + $mux_width > $window_end} {
    error "no free site in the clock port's window"
}
$clock_mux setOrient [$mux_row getOrient]
$clock_mux setLocation $mux_x [[$mux_row getBBox] yMin]
$clock_mux setPlacementStatus FIRM
set other [$clock_mux getBBox]
lappend fixed_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
puts [format "Clock mux %s fixed at %.2f %.2f, %.1f um from the port" [$clock_mux getName] \
          [microns $mux_x] [microns [[$mux_row getBBox] yMin]] \
          [microns [expr {abs($mux_x - $port_x) + abs([[$mux_row getBBox] yMin] - $port_y)}]]]

# ============================================================================
# Global placement
# ============================================================================

# The regions of the plan are not fenced. Cells started at random points of
# their regions left the placer nothing to spread, so it kept their scatter
# and wires four times as long as a placement from its own start. The
# placer's own buffering and sizing stay virtual: kept, they added about
# 36,000 um2 that the repair below did not need.
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow $place_keep_resize

foreach blockage $turned_gaps {
    odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Scan chains
# ============================================================================

# Clock port of a flop: its clock net followed back through buffers,
# inverters, the regional gates and the clock muxes
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        switch -regexp -- [[$inst getMaster] getName] {
            {__(clk)?(buf|inv)_[0-9]+$} { set pin A }
            {__sdlclkp_[0-9]+$}         { set pin CLK }
            {__mux2_[0-9]+$}            { set pin A0 }
            default                     { return "" }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return ""
}

# First stages of synchronizers, which must not end a chain
proc first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [regexp {\.stage(1|\[0\])($|\$)} $name]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling   [expr {$clock_pin eq "NULL"}]
    if {$falling} {
        set clock_pin [$inst findITerm CLK_N]
    }
    set root [clock_root [$clock_pin getNet]]
    if {![dict exists $scan_chains $root]} {
        error "scan flop [$inst getName] has no known clock (found '$root')"
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set band [expr {int($y / $scan_band_height)}]

    # Bands run east and west in turn, so a chain snakes up the die
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend flops $root [list $band $along $inst $falling]
}

set test_mode_net [[$block findBTerm test_mode] getNet]
set gate_master   [[ord::get_db] findMaster $scan_out_gate]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain 0
dict for {root count} $scan_chains {
    set rising  {}
    set falling {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops $root]]] {
        lappend [expr {[lindex $entry 3] ? "falling" : "rising"}] [lindex $entry 2]
    }

    # Flops on the falling edge follow the first flop of their domain, where
    # each acts as a lockup stage. At the head or the tail of a chain they
    # would have half a period for the port budget.
    set ordered [concat [lrange $rising 0 0] $falling [lrange $rising 1 end]]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        set members [lrange $ordered $first $last]

        # Move a flop that is no synchronizer first stage to the end
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $members $index]]} {
                break
            }
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The RTL drives scan_out low through a buffer. That buffer and its
        # net go, so that the port's net keeps the port's name and has one
        # driver, the chain's gate, which passes the chain end only in test
        # mode.
        set port    [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$port getNet]
        $port disconnect
        if {$old_net ne "NULL"} {
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $old_net
        }
        # A buffer drives the port, as at every other output
        set out_net   [odb::dbNet_create $block "scan_out\[$chain\]"]
        set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
        $port connect $out_net
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode_net
        [$gate findITerm X] connect $gated_net
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm X] connect $out_net
        set box [[lindex $members end] getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        lassign [$port getFirstPinLocation] found pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED

        puts [format "Scan chain %2d on %-8s %5d flops" $chain $root [llength $members]]
        incr chain
    }
}

# Ties that held scan_out low before the chains were stitched
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
}

# ============================================================================
# Spare groups
# ============================================================================

source flow/spares.tcl
place_spare_groups

# ============================================================================
# SRAM outputs
# ============================================================================

# The SRAM data outputs allow 0.028 pF, less than the wire to their first
# loads. Repair put its buffers beside the loads, found the pin still over
# its limit, and strung up to 16 buf_1 on one read data net over the
# stages. A buffer at each output pin takes the wire instead, and joins
# the fence along the pin's row.
set sram_buffers 0
set sram_output_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set edge [bank_edge [$inst getBBox] $dbu]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -net [get_full_name [get_nets [$net getName]]] -buffer_cell $sram_output_buffer \
                        -location [list [microns $x] [microns $y]] -buffer_name sram_output]
        if {[dict exists $row_guide $edge]} {
            [dict get $row_guide $edge] addInst [$block findInst [get_full_name $buffer]]
        }
        lappend sram_output_buffers [get_full_name $buffer]
        incr sram_buffers
    }
}
puts "SRAM output buffers: $sram_buffers"

# Timing repair removed 190 of them as needless in a first try, and strung
# its own buffers on the pins again
set_dont_touch $sram_output_buffers

# ============================================================================
# Input port buffers
# ============================================================================

# Timing-driven placement puts buffers of its own on port nets, one of them
# 294 um inside its pin, and buffer_ports takes such a net as buffered.
# Every input but a clock (clk_scan gets its buffer with the clock tree)
# therefore gets a buffer at its pin, and repair may change neither that
# buffer nor the pin's net.
set port_buffer_cell sky130_fd_sc_hd__buf_4
set port_buffers {}
set port_nets    {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set clock_port [expr {[$bterm getName] eq $scan_clock}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $mux_master && [[$iterm getMTerm] getName] eq "A0"} {
            set clock_port 1
        }
    }
    if {$clock_port} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
                    -location [list [microns $x] [microns $y]] -buffer_name input_port_buffer -net_name input_port]
    lappend port_buffers [get_full_name $buffer]
    lappend port_nets [$net getName]
}
set_dont_touch [concat $port_buffers $port_nets]
puts "Input port buffers: [llength $port_buffers]"

# ============================================================================
# Repair at the slow corner
# ============================================================================

estimate_parasitics -placement

# scan_en and test_mode are held by case analysis, but their nets still need
# a buffer tree for their thousands of loads
buffer_ports -outputs
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

# Cells on paths with slack to spare go down in size, which gives back area
# and power that the repair and the synthesis spent where no path needed it
repair_timing -recover_power $recover_power_share

source flow/sweep.tcl
sweep_dead_cells

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
check_placement

# ============================================================================
# Rows under the blockages
# ============================================================================

# The rows left in the gaps between banks and beside the keep-out lost
# their taps in the floorplan and hold no cells. They are cut away, so that
# no row stands without taps.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cut_rows 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} {
        continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
            [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set x0     [$row_box xMin]
        set x1     [$row_box xMax]
        set y      [$row_box yMin]
        set west   [expr {([$box xMin] - $x0) / $site_width}]
        set east   [expr {($x1 - [$box xMax]) / $site_width}]
        set east_x [expr {$x1 - $east * $site_width}]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west $site_width
        }
        if {$east > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $site_width
        }
        incr cut_rows
    }
}
puts "Rows cut under blockages: $cut_rows"
check_placement

estimate_parasitics -placement

# ============================================================================
# Utilization by region
# ============================================================================

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
                [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Macro footprints with their halos
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                         [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
set keepout [list 0.0 [expr {$die_height - $keepout_height}] $keepout_width $die_height]
lappend blocked $keepout

set core [$block getCoreArea]
set core [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

set region_boxes $region_box_table

# Free area of each region: inside the core, less macros with halos and the
# keep-out
set free {}
foreach {region boxes} $region_boxes {
    set area 0.0
    foreach box $boxes {
        set inside [overlap $box $core]
        set area [expr {$area + [box_area $inside]}]
        foreach other $blocked {
            set area [expr {$area - [box_area [overlap $inside $other]]}]
        }
    }
    dict set free $region $area
}

# Standard cells by the region where their centre lies, and by the region
# that the plan gives their unit. Repair buffers belong to no unit.
set placed  {}
set planned {}
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNATIE} || [$master isFiller]} {
        continue
    }
    set box  [$inst getBBox]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set x    [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set total_area [expr {$total_area + $area}]

    set plan [planned_region $inst]
    if {![dict exists $planned $plan]} {
        dict set planned $plan 0.0
    }
    dict set planned $plan [expr {[dict get $planned $plan] + $area}]

    foreach {region boxes} $region_boxes {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                if {![dict exists $placed $region]} {
                    dict set placed $region 0.0
                }
                dict set placed $region [expr {[dict get $placed $region] + $area}]
            }
        }
    }
}

set total_free 0.0
set report [open $flow_dir/reports/3_place_regions.txt w]
puts $report [format "%-12s %12s %12s %9s %12s %9s" region free_um2 planned_um2 planned placed_um2 placed]
foreach {region patterns} $regions {
    set area  [dict get $free $region]
    set plan  [expr {[dict exists $planned $region] ? [dict get $planned $region] : 0.0}]
    set there [expr {[dict exists $placed $region] ? [dict get $placed $region] : 0.0}]
    set total_free [expr {$total_free + $area}]
    puts $report [format "%-12s %12.0f %12.0f %8.1f%% %12.0f %8.1f%%" $region $area $plan \
                      [expr {100.0 * $plan / $area}] $there [expr {100.0 * $there / $area}]]
}
set unassigned [expr {[dict exists $planned unassigned] ? [dict get $planned unassigned] : 0.0}]
puts $report [format "%-12s %12s %12.0f" repair "" $unassigned]
puts $report [format "%-12s %12.0f %12.0f %8.1f%%" core $total_free $total_area [expr {100.0 * $total_area / $total_free}]]
close $report

set channel [open $flow_dir/reports/3_place_regions.txt]
puts [read $channel]
close $channel

# ============================================================================
# Reports
# ============================================================================

report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/reports/3_place_func_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/3_place_func_drv.txt

# ============================================================================
# Save
# ============================================================================

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
