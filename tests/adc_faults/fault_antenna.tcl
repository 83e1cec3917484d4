# ============================================================================
# fault_antenna.tcl : antenna fault on a routed net of the change
# ============================================================================

# The longest routed net with one driver and one standard-cell load loses
# its driver, so that its wire is left on a gate with no diffusion to drain
# it. A macro pin is passed over: the SRAM abstracts state no gate area, so
# a wire left on one is no antenna fault to the checker (on release 1.6's
# hand-off the longest such net ends at an SRAM address pin). Sourced by a
# copy of the change script after the route.
proc adc_fault_open_driver {block} {
    set chosen NULL
    set chosen_driver NULL
    set chosen_length 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    incr loads 100
                }
            }
        }
        if {[llength $drivers] == 1 && $loads == 1 && [$wire getLength] > $chosen_length} {
            set chosen $net
            set chosen_driver [lindex $drivers 0]
            set chosen_length [$wire getLength]
        }
    }
    if {$chosen eq "NULL"} {
        error "no routed net with one driver and one load"
    }

    set driver [$chosen_driver getInst]
    set flags [list [$driver isDoNotTouch] [$chosen isDoNotTouch]]
    $driver setDoNotTouch 0
    $chosen setDoNotTouch 0
    $chosen_driver disconnect
    $driver setDoNotTouch [lindex $flags 0]
    $chosen setDoNotTouch [lindex $flags 1]
    puts [format "ADC fault: driver %s taken off %s, %.1f um of wire on one gate" \
              [$driver getName] [$chosen getName] [expr {$chosen_length / double([$block getDbUnitsPerMicron])}]]
}

adc_fault_open_driver $block
