# ============================================================================
# pdn.tcl : power grid, rails, straps and SRAM connections
# ============================================================================

set input_db $::env(FLOW_DIR)/1_floorplan.odb
source flow/setup.tcl

set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

# The met5 pairs are put in step with the turned banks: the ground strap
# of a pair lies on the ground bar along the lower edge of each turned bank
# (the bank's rings are symmetric, so R90 and R270 alike),
# and its power strap on the power bar 3.4 um above. Unturned banks have
# upright met4 bars, which every met5 strap crosses.
set core_y   [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set turned_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [$inst getOrient] in {R90 R270}} {
        set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
        if {$turned_y eq "" || $y < $turned_y} {
            set turned_y $y
        }
    }
}
if {$turned_y eq ""} {
    set turned_y $core_y
}
set met5_offset [expr {fmod($turned_y + $bank_ground_bar - $core_y, $met5_pitch)}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with GROUND

add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -spacing $met5_spacing \
    -pitch $met5_pitch -offset $met5_offset -extend_to_boundary

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAM rings are met3 and met4. The met5 straps above take them by via4,
# and the core grid stays a halo's width away from each SRAM.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells [join $sram_masters |] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# ============================================================================
# Supply pins
# ============================================================================

# The block is fed only at the ends of its straps on the die edge: met4 at
# the south and north edges, met5 at the west and east edges.
set die        [$block getDieArea]
set pin_length [expr {round(2 * $met5_width * $dbu)}]

foreach net_name [list $power_net $ground_net] {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set ends {}
            if {[$layer getName] eq "met4"} {
                if {[$box yMin] == [$die yMin]} {
                    lappend ends [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $pin_length}]]
                }
                if {[$box yMax] == [$die yMax]} {
                    lappend ends [list [$box xMin] [expr {[$box yMax] - $pin_length}] [$box xMax] [$box yMax]]
                }
            } elseif {[$layer getName] eq "met5"} {
                if {[$box xMin] == [$die xMin]} {
                    lappend ends [list [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_length}] [$box yMax]]
                }
                if {[$box xMax] == [$die xMax]} {
                    lappend ends [list [expr {[$box xMax] - $pin_length}] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach end $ends {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}$end
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "Supply pins on $net_name: $count"
}

# ============================================================================
# Save
# ============================================================================

write_db $flow_dir/2_pdn.odb
