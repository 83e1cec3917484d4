# ============================================================================
# eco_plain.tcl : repair on an incremental global route
# ============================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Runs a repair on a routed design under an incremental global route. The
# pins and places of every net and cell are taken before, so that the wires
# of the nets that the repair touches can be taken out afterwards and the
# last detailed route lays them again.
proc repair_incremental {body} {
    set block [ord::get_db_block]
    set pins_before  [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    set place_before [dict create]
    foreach inst [$block getInsts] {
        dict set place_before [$inst getName] [$inst getLocation]
    }

    global_route -start_incremental
    uplevel #0 $body
    detailed_placement
    check_placement
    global_route -end_incremental

    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $place_before $name] && [dict get $place_before $name] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [dict size $touched] nets routed again"
}
